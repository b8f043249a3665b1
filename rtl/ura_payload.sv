// Payload buffer: slot free map and eight interleaved banks
//
// A slot holds the 16 words of one segment, spread over the eight banks by the
// low three bits of the word index, so consecutive words of a segment sit in
// different macros. The intake writes through port 0 and the reader reads
// through port 1. The read data arrives after the falling edge, so only the
// eight-way select stands between the macro pins and the data register.
module ura_payload
  import ura_pkg::*;
#(
  parameter int TAG_W = 28
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // free map
  output logic [SLOT_W-1:0] free_slot,
  output logic              free_slot_valid,
  output logic              free_slot_spare,
  input  logic              alloc_pending,
  input  logic              alloc,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic              free_release,
  input  logic [SLOT_W-1:0] free_release_slot,

  // write port from the intake
  input  logic              bank_write,
  input  logic [SLOT_W-1:0] bank_write_slot,
  input  logic [3:0]        bank_write_word,
  input  logic [31:0]       bank_write_data,

  // read port from the reader
  input  logic              bank_read,
  input  logic [SLOT_W-1:0] bank_read_slot,
  input  logic [3:0]        bank_read_word,
  input  logic [TAG_W-1:0]  bank_read_tag,
  output logic [31:0]       read_data,
  output logic [TAG_W-1:0]  read_tag
);

  localparam int COUNT_W = SLOT_W + 1;

  // free map, one bit per slot, set when free
  logic [SLOTS-1:0]   free_map;
  logic [SLOTS-1:0]   allocated;
  logic [SLOTS-1:0]   released;
  logic [SLOTS-1:0]   offered;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] count_after_release;
  logic [SLOT_W-1:0]  lowest_slot;
  logic               lowest_valid;

  always_comb begin
    allocated = '0;
    released = '0;
    allocated[alloc_slot] = 1'b1;
    released[free_release_slot] = free_release;
  end

  // The slot of a header waiting for its decision is kept out of the search,
  // so that the late alloc pulse never reaches the search tree.
  assign offered = (free_map & ~(allocated & {SLOTS{alloc_pending}})) | released;

  ura_lowest_one #(
    .WIDTH (SLOTS)
  ) u_lowest_free (
    .bits  (offered),
    .index (lowest_slot),
    .found (lowest_valid)
  );

  assign count_after_release = free_count + COUNT_W'(free_release);

  // The map and the count change only with an allocation or a release. The
  // gate is also open in reset: a two-state simulation has the core reset low
  // from the start, with no falling edge, and the map would miss its reset to
  // all ones.
  logic map_clk;

  ura_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (alloc || free_release || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= COUNT_W'(SLOTS);
    end else begin
      free_map <= (free_map & ~(allocated & {SLOTS{alloc}})) | released;
      free_count <= count_after_release - COUNT_W'(alloc);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= '0;
      free_slot_valid <= 1'b0;
      free_slot_spare <= 1'b0;
    end else begin
      free_slot <= lowest_slot;
      free_slot_valid <= lowest_valid;
      free_slot_spare <= alloc ? count_after_release > COUNT_W'(2) : count_after_release > COUNT_W'(1);
    end
  end

  // banks
  logic [31:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ura_sram_256x32 u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (bank_write && bank_write_word[2:0] == 3'(bank)),
      .write_address ({bank_write_slot, bank_write_word[3]}),
      .write_mask    (4'hF),
      .write_data    (bank_write_data),
      .read_enable   (bank_read && bank_read_word[2:0] == 3'(bank)),
      .read_address  ({bank_read_slot, bank_read_word[3]}),
      .read_data     (bank_data[bank])
    );
  end

  // bank select and tag, registered with the read address
  logic [BANKS-1:0] read_select;
  logic [TAG_W-1:0] launched_tag;
  logic [31:0]      bank_mux;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_select[bank] <= bank_read_word[2:0] == 3'(bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched_tag <= '0;
      read_tag <= '0;
    end else begin
      launched_tag <= bank_read_tag;
      read_tag <= launched_tag;
    end
  end

  // eight-way select of the read data, one-hot AND-OR
  always_comb begin
    bank_mux = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_mux = bank_mux | (bank_data[bank] & {32{read_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bank_mux;
  end

endmodule
