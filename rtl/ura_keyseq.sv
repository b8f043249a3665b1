// Key-sequence stage between the aligner and the east output
//
// Beats from the aligner land in a three-entry buffer, which is the register
// where a block is complete. The head beat moves on to the east unit each
// cycle unless it opens an encrypted frame whose key sequence differs from
// the flow's current one while a beat of that flow is still in the output
// queue or output register. We compare the head's flow with those five beats
// instead of keeping counts per flow, so no count can miss an update. Each
// buffered beat carries a copy of its flow's current key, looked up when it
// arrives and refreshed when a beat ahead of it changes that key, so the
// check at the head needs no row lookup.
module ura_keyseq
  import ura_pkg::*;
#(
  localparam int INSIDE = 5,
  localparam int DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // beats from the aligner
  input  logic                          beat_valid,
  input  logic                          beat_send,
  input  logic [FLOW_W-1:0]             beat_flow,
  input  logic                          beat_first,
  input  logic                          beat_last,
  input  logic                          beat_abort,
  input  logic                          beat_clear,
  input  logic [4:0]                    beat_bytes,
  input  logic [127:0]                  beat_data,
  input  logic                          beat_encrypted,
  input  logic [3:0]                    beat_keyseq,
  input  logic                          beat_key_reset,
  output logic [1:0]                    beat_free,

  // to the east unit
  output logic                          push_valid,
  output logic [FLOW_W-1:0]             push_flow,
  output logic                          push_first,
  output logic                          push_last,
  output logic                          push_abort,
  output logic                          push_clear,
  output logic [4:0]                    push_bytes,
  output logic [127:0]                  push_data,
  output logic [3:0]                    push_keyseq,
  input  logic                          push_room,
  input  logic [INSIDE-1:0]             inside_valid,
  input  logic [INSIDE-1:0][FLOW_W-1:0] inside_flow,

  // counter increment
  output logic                          count_keyseq_holds
);

  // key row: current key sequence valid and value
  typedef struct packed {
    logic       valid;
    logic [3:0] keyseq;
  } key_t;

  typedef struct packed {
    key_t              current;
    logic              send;
    logic [FLOW_W-1:0] flow;
    logic              first;
    logic              last;
    logic              aborted;
    logic              clear;
    logic [4:0]        bytes;
    logic [127:0]      data;
    logic              encrypted;
    logic [3:0]        keyseq;
    logic              key_reset;
  } beat_t;

  beat_t                   incoming;
  beat_t [DEPTH-1:0]       buffer;
  logic [1:0]              count;
  beat_t                   head;
  logic                    head_valid;
  key_t [FLOWS-1:0]        keys;
  key_t                    current;
  key_t                    arriving;
  key_t                    key_next;
  logic                    key_change;
  logic                    flow_inside;
  logic                    hold;
  logic                    pop;
  logic                    waiting;
  logic                    key_write;

  assign incoming.current = arriving;
  assign incoming.send = beat_send;
  assign incoming.flow = beat_flow;
  assign incoming.first = beat_first;
  assign incoming.last = beat_last;
  assign incoming.aborted = beat_abort;
  assign incoming.clear = beat_clear;
  assign incoming.bytes = beat_bytes;
  assign incoming.data = beat_data;
  assign incoming.encrypted = beat_encrypted;
  assign incoming.keyseq = beat_keyseq;
  assign incoming.key_reset = beat_key_reset;

  // beat buffer, head in entry 0
  assign head = buffer[0];
  assign head_valid = count != 2'd0;
  assign beat_free = 2'(DEPTH) - count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(beat_valid) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pop && entry < DEPTH - 1) begin
        buffer[entry] <= buffer[entry+1];
        if (key_write && buffer[entry+1].flow == head.flow) begin
          buffer[entry].current <= key_next;
        end
      end else if (key_write && buffer[entry].flow == head.flow) begin
        buffer[entry].current <= key_next;
      end
      if (beat_valid && count - 2'(pop) == 2'(entry)) begin
        buffer[entry] <= incoming;
      end
    end
  end

  // key of an arriving beat, taking a change made in the same cycle
  assign arriving = (key_write && head.flow == beat_flow) ? key_next : flow_known(beat_flow) ? keys[beat_flow] : '0;

  // key-change check
  assign current = head.current;
  assign key_change = head.first && head.encrypted && current.valid && current.keyseq != head.keyseq;

  always_comb begin
    flow_inside = 1'b0;
    for (int beat = 0; beat < INSIDE; beat++) begin
      if (inside_valid[beat] && inside_flow[beat] == head.flow) begin
        flow_inside = 1'b1;
      end
    end
  end

  assign hold = key_change && flow_inside;
  assign pop = head_valid && !hold && (!head.send || push_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= head_valid && hold;
    end
  end

  assign count_keyseq_holds = head_valid && hold && !waiting;

  // current key sequence per flow
  always_comb begin
    key_next = current;
    if (head.first && head.encrypted) begin
      key_next.valid = 1'b1;
      key_next.keyseq = head.keyseq;
    end
    if (head.key_reset) begin
      key_next = '0;
    end
  end

  assign key_write = pop && ((head.first && head.encrypted) || head.key_reset);

  ura_flow_rows #(
    .ROWS  (FLOWS),
    .WIDTH ($bits(key_t))
  ) u_keys (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (key_write),
    .write_row    (head.flow),
    .write_data   (key_next),
    .rows         (keys)
  );

  // beat to the east unit
  assign push_valid = pop && head.send;
  assign push_flow = head.flow;
  assign push_first = head.first;
  assign push_last = head.last;
  assign push_abort = head.aborted;
  assign push_clear = head.clear;
  assign push_bytes = head.bytes;
  assign push_data = head.data;
  assign push_keyseq = head.encrypted ? head.keyseq : (current.valid ? current.keyseq : 4'd0);

endmodule
