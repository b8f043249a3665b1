// Per-flow state rows, one write port, each row behind its own clock gate
module ura_flow_rows #(
  parameter int               ROWS = 64,
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  localparam int              ROW_W = $clog2(ROWS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write_enable,
  input  logic [ROW_W-1:0]           write_row,
  input  logic [WIDTH-1:0]           write_data,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic             row_clock;
    logic [WIDTH-1:0] row_state;

    ura_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_row == ROW_W'(row)),
      .scan_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_state <= RESET_VALUE;
      end else begin
        row_state <= write_data;
      end
    end

    assign rows[row] = row_state;
  end

endmodule
