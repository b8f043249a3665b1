// Two-state function of the 256x32 two-port memory macro for the equivalence proofs
// It holds what the wrapper's proof needs of the macro: every input is
// registered on the rising edge of its port's clock, a write and a read are
// done at the falling edge of that clock, and read data holds between reads.
// A read in the same cycle as a write to that word returns the old word.
// It leaves out the wordline and precharge timing of the real macro, so a
// port whose clock stops low after an access behaves here as one that is
// simply idle. It also leaves out delays, setup and hold, X on unknown inputs
// and any contention between the ports on one row.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:255];

  // port 0 inputs
  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;

  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // port 1 inputs
  reg        select1;
  reg [7:0]  address1;

  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // port 0 write or read
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) dout0 <= memory[address0];
  end

  // port 1 read
  always @(negedge clk1) begin
    if (select1) dout1 <= memory[address1];
  end

endmodule
