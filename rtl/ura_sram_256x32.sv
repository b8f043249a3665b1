// 256x32 payload, descriptor and residual memory
// Port 0 of the macro only writes and port 1 only reads, so a writer and a
// reader never contend. Read data is valid in the cycle after the address.
//
// Each port has its own clock gate, open in the cycle of an access and in
// the cycle after it. The macro turns a port's wordline on while its clock
// is low and its registered chip select is set, so an edge that samples the
// chip select high must follow every access, or the port would stay on its
// last row until the next one. The keep-open flops reset to open, so a
// reset in mid-access also ends with such an edge.
module ura_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // port clock gates
  logic write_open;
  logic read_open;
  logic write_clk;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b1;
      read_open <= 1'b1;
    end else begin
      write_open <= write_enable;
      read_open <= read_enable;
    end
  end

  ura_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | write_open),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ura_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | read_open),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic [31:0] unused_dout0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

`ifndef SYNTHESIS
  // Every edge that starts an access must be followed, in the next cycle,
  // by another edge of the same port. The edges are seen on the gated clocks
  // themselves and judged at the falling edge of clk.
  logic write_edge = 1'b0;
  logic write_edge_access = 1'b0;
  logic write_last_access = 1'b0;
  logic read_edge = 1'b0;
  logic read_edge_access = 1'b0;
  logic read_last_access = 1'b0;

  always @(posedge write_clk) begin
    write_edge = 1'b1;
    write_edge_access = write_enable;
  end

  always @(posedge read_clk) begin
    read_edge = 1'b1;
    read_edge_access = read_enable;
  end

  always @(negedge clk) begin
    if (rst_n && !scan_en) begin
      if (write_last_access && !write_edge) $error("%m: write port clock stopped after an access");
      if (read_last_access && !read_edge) $error("%m: read port clock stopped after an access");
    end
    write_last_access = write_edge && write_edge_access;
    read_last_access = read_edge && read_edge_access;
    write_edge = 1'b0;
    read_edge = 1'b0;
  end
`endif

endmodule
