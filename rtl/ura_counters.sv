// Event counters on clk_core and the core side of the counter read handshake
// Each 32-bit counter is kept as two 16-bit halves with a registered carry between them, so
// no adder is longer than 16 bits. A read request from pclk is synchronized, the selected
// counter is captured into a held word, its pending carry is added in the next cycle, and
// only then is the acknowledge raised. A request that falls before the acknowledge is dropped.
module ura_counters
  import ura_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // events of this cycle, 0 to 7 per counter
  input  logic [COUNTERS-1:0][2:0]     count_inc,

  // read handshake: request and index from pclk, acknowledge and data to pclk
  input  logic                         counter_request,
  input  logic [$clog2(COUNTERS)-1:0]  counter_index,
  output logic                         counter_acknowledge,
  output logic [31:0]                  counter_data
);

  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       count_carry;

  logic        request_sync;
  logic        load;
  logic        fix;
  logic [15:0] held_low;
  logic [15:0] held_high;
  logic        held_carry;

  // low halves
  // A half with no increment and no carry to clear keeps its value, so halves
  // can share a gate without an enable of their own. The words-in count moves
  // in nearly every cycle and stays on the free clock, the three traffic
  // counts get a gate each, and the error and event counts share one.
  localparam logic [COUNTERS-1:0] FREE_COUNTS = 16'h0001;
  localparam logic [COUNTERS-1:0] EVENT_COUNTS = 16'hd7fc;

  logic [COUNTERS-1:0] count_moves;
  logic                event_clk;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_moves[i] = count_inc[i] != '0 || count_carry[i];
    end
  end

  ura_clock_gate u_event_gate (
    .clk         (clk),
    .enable      ((count_moves & EVENT_COUNTS) != '0),
    .scan_enable (scan_en),
    .gated_clk   (event_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_low
    logic low_clk;

    if (FREE_COUNTS[i]) begin : g_free
      assign low_clk = clk;
    end else if (EVENT_COUNTS[i]) begin : g_event
      assign low_clk = event_clk;
    end else begin : g_traffic
      ura_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_moves[i]),
        .scan_enable (scan_en),
        .gated_clk   (low_clk)
      );
    end

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low[i] <= '0;
        count_carry[i] <= 1'b0;
      end else begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {14'd0, count_inc[i]};
      end
    end
  end

  // high halves, on the carries
  logic high_clk;

  ura_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (count_carry != '0),
    .scan_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_high[i] <= count_high[i] + {15'd0, count_carry[i]};
      end
    end
  end

  // read request
  ura_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (counter_request),
    .sync_out (request_sync)
  );

  // The acknowledge rises one cycle after the last change of the held word. A core reset that
  // asserts in the capture cycle can then never show a half-written word behind a live acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      fix <= 1'b0;
      counter_acknowledge <= 1'b0;
    end else begin
      load <= request_sync & ~load & ~fix & ~counter_acknowledge;
      fix <= load;
      counter_acknowledge <= (fix | counter_acknowledge) & request_sync;
    end
  end

  // held data word
  // The index is stable while the request is high, and load follows its synchronizer.
  // Outside the load cycle the pending carry is folded into the high half, which leaves the
  // word unchanged once the carry is clear.
  logic held_low_clk;
  logic held_high_clk;

  ura_clock_gate u_held_low_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_en),
    .gated_clk   (held_low_clk)
  );

  ura_clock_gate u_held_high_gate (
    .clk         (clk),
    .enable      (load || held_carry),
    .scan_enable (scan_en),
    .gated_clk   (held_high_clk)
  );

  always_ff @(posedge held_low_clk) begin
    held_low <= count_low[counter_index];
  end

  always_ff @(posedge held_high_clk) begin
    if (load) begin
      held_high <= count_high[counter_index];
      held_carry <= count_carry[counter_index];
    end else begin
      held_high <= held_high + {15'd0, held_carry};
      held_carry <= 1'b0;
    end
  end

  assign counter_data = {held_high, held_low};

endmodule
