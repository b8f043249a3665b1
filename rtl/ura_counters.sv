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

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {14'd0, count_inc[i]};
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
  always_ff @(posedge clk) begin
    if (load) begin
      held_low <= count_low[counter_index];
      held_high <= count_high[counter_index];
      held_carry <= count_carry[counter_index];
    end else begin
      held_high <= held_high + {15'd0, held_carry};
      held_carry <= 1'b0;
    end
  end

  assign counter_data = {held_high, held_low};

endmodule
