// East output: beat queue, credit count and the registers behind the blk_* ports
//
// Beats from the key-sequence stage go straight into the output register when
// the queue is empty and a credit is at hand, and wait in a four-beat queue
// otherwise. A beat leaves only with a credit. blk_credit lands in a flop and
// the count and the output register act on it in the next cycle, so a returned
// credit sends a beat from the second cycle after its return.
// A credit returned while the count is at its ceiling and no beat leaves is
// lost; the loss is registered and raised as the ERROR interrupt cause.
module ura_east
  import ura_pkg::*;
#(
  localparam int QUEUE = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // beats from the key-sequence stage
  input  logic                          push_valid,
  input  logic [FLOW_W-1:0]             push_flow,
  input  logic                          push_first,
  input  logic                          push_last,
  input  logic                          push_abort,
  input  logic                          push_clear,
  input  logic [4:0]                    push_bytes,
  input  logic [127:0]                  push_data,
  input  logic [3:0]                    push_keyseq,
  output logic                          push_room,

  // flows of the beats still inside, for the key-sequence check
  output logic [QUEUE:0]                inside_valid,
  output logic [QUEUE:0][FLOW_W-1:0]    inside_flow,

  // east ports
  output logic                          blk_valid,
  output logic                          blk_first,
  output logic                          blk_last,
  output logic                          blk_abort,
  output logic                          blk_clear,
  output logic [127:0]                  blk_data,
  output logic [FLOW_W-1:0]             blk_flow,
  output logic [3:0]                    blk_keyseq,
  output logic [4:0]                    blk_bytes,
  input  logic                          blk_credit,

  // counter increments
  output logic                          count_frames_out,
  output logic                          count_beats_out,

  // a credit returned at the ceiling with no beat leaving, one cycle later
  output logic                          credit_lost
);

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              first;
    logic              last;
    logic              aborted;
    logic              clear;
    logic [4:0]        bytes;
    logic [127:0]      data;
    logic [3:0]        keyseq;
  } beat_t;

  beat_t            incoming;
  beat_t            outgoing;
  beat_t [QUEUE-1:0] queue;
  logic [QUEUE-1:0] queue_valid;
  logic [2:0]       queue_count;
  logic             queue_empty;
  logic             credit_return;
  logic [3:0]       credits;
  logic             credit_ok;
  logic             send;
  logic             dequeue;
  logic             enqueue;
  logic [3:0]       credits_idle;
  logic [3:0]       credits_sent;

  assign incoming.flow = push_flow;
  assign incoming.first = push_first;
  assign incoming.last = push_last;
  assign incoming.aborted = push_abort;
  assign incoming.clear = push_clear;
  assign incoming.bytes = push_bytes;
  assign incoming.data = push_data;
  assign incoming.keyseq = push_keyseq;

  // send decision
  assign queue_empty = queue_count == 3'd0;
  assign credit_ok = credits != 4'd0 || credit_return;
  assign send = credit_ok && (!queue_empty || push_valid);
  assign dequeue = send && !queue_empty;
  assign enqueue = push_valid && !(send && queue_empty);
  assign outgoing = queue_empty ? incoming : queue[0];
  assign push_room = queue_count != 3'(QUEUE);

  // credit count, saturating at CREDITS; both outcomes are ready before send
  assign credits_idle = (credit_return && credits != 4'(CREDITS)) ? credits + 4'd1 : credits;
  assign credits_sent = credit_return ? credits : credits - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 4'(CREDITS);
    end else begin
      credit_return <= blk_credit;
      credits <= send ? credits_sent : credits_idle;
    end
  end

  // lost credit: returned while the count is at its ceiling and no beat leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_lost <= 1'b0;
    end else begin
      credit_lost <= credit_return && credits == 4'(CREDITS) && !send;
    end
  end

  // queue, head in entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_valid <= '0;
    end else begin
      queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (dequeue) begin
          queue_valid[entry] <= entry < QUEUE - 1 ? queue_valid[entry+1] : 1'b0;
        end
        if (enqueue && 3'(entry) == queue_count - 3'(dequeue)) begin
          queue_valid[entry] <= 1'b1;
        end
      end
    end
  end

  // queue entries, each taking the new beat or the one behind it
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic entry_clk;
    logic entry_fill;
    logic entry_shift;

    assign entry_fill = enqueue && 3'(entry) == queue_count - 3'(dequeue);
    assign entry_shift = dequeue && entry < QUEUE - 1;

    ura_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_fill || entry_shift),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry < QUEUE - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        queue[entry] <= entry_fill ? incoming : queue[entry+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        queue[entry] <= incoming;
      end
    end
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= send;
    end
  end

  ura_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_first <= 1'b0;
      blk_last <= 1'b0;
      blk_abort <= 1'b0;
      blk_clear <= 1'b0;
      blk_flow <= '0;
      blk_keyseq <= '0;
      blk_bytes <= '0;
    end else begin
      blk_first <= outgoing.first;
      blk_last <= outgoing.last;
      blk_abort <= outgoing.aborted;
      blk_clear <= outgoing.clear;
      blk_flow <= outgoing.flow;
      blk_keyseq <= outgoing.keyseq;
      blk_bytes <= outgoing.bytes;
    end
  end

  always_ff @(posedge output_clk) begin
    blk_data <= outgoing.data;
  end

  // beats inside
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_inside
    assign inside_valid[entry] = queue_valid[entry];
    assign inside_flow[entry] = queue[entry].flow;
  end
  assign inside_valid[QUEUE] = blk_valid;
  assign inside_flow[QUEUE] = blk_flow;

  assign count_beats_out = blk_valid;
  assign count_frames_out = blk_valid && blk_last && !blk_abort;

endmodule
