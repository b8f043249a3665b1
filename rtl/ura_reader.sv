// Reader: reader queue, payload read scheduling and the word stream to the aligner
//
// Released segments wait in a queue of 16 and are taken one at a time. A data
// segment has its words read one per cycle, and while it is still arriving each
// read waits until the intake has that word in its write stage. Discard entries
// only free their slot, and flush entries send one token. Returned words pass a
// four-word buffer, bypassed when empty, whose space is reserved at launch so
// that backpressure never loses a word.
module ura_reader
  import ura_pkg::*;
#(
  localparam int TAG_W = 28
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // release stream
  input  logic              rel_valid,
  output logic              rel_ready,
  input  logic [1:0]        rel_kind,
  input  logic [FLOW_W-1:0] rel_flow,
  input  logic [SLOT_W-1:0] rel_slot,
  input  logic [6:0]        rel_length,
  input  logic              rel_length_known,
  input  logic              rel_pfv,
  input  logic [5:0]        rel_pointer,
  input  logic              rel_disc,

  // live write status from the intake
  input  logic              live_valid,
  input  logic [SLOT_W-1:0] live_slot,
  input  logic [4:0]        live_words_written,
  input  logic              live_done,
  input  logic [6:0]        live_length,

  // payload read port
  output logic              bank_read,
  output logic [SLOT_W-1:0] bank_read_slot,
  output logic [3:0]        bank_read_word,
  output logic [TAG_W-1:0]  bank_read_tag,
  input  logic [31:0]       read_data,
  input  logic [TAG_W-1:0]  read_tag,

  // slot release
  output logic              free_release,
  output logic [SLOT_W-1:0] free_release_slot,

  // word stream to the aligner
  output logic              rdw_valid,
  input  logic              al_ready,
  output logic              rdw_kind,
  output logic [FLOW_W-1:0] rdw_flow,
  output logic [31:0]       rdw_data,
  output logic [2:0]        rdw_bytes,
  output logic              rdw_first,
  output logic              rdw_last,
  output logic              rdw_pfv,
  output logic [5:0]        rdw_pointer,
  output logic              rdw_disc,
  output logic              seg_start_valid,
  output logic [FLOW_W-1:0] seg_start_flow
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DISCARD = 2'd1;
  localparam int QUEUE_W = $clog2(READER_QUEUE);
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_W = $clog2(OUTPUT_DEPTH + 1);

  typedef struct packed {
    logic [1:0]        kind;
    logic [FLOW_W-1:0] flow;
    logic [SLOT_W-1:0] slot;
    logic [6:0]        length;
    logic              known;
    logic              pfv;
    logic [5:0]        pointer;
    logic              disc;
  } segment_t;

  typedef struct packed {
    logic              valid;
    logic              flush;
    logic              first;
    logic              last;
    logic [2:0]        bytes;
    logic              pfv;
    logic              disc;
    logic [5:0]        pointer;
    logic [FLOW_W-1:0] flow;
  } word_tag_t;

  typedef struct packed {
    word_tag_t   tag;
    logic [31:0] data;
  } output_word_t;

  // reader queue
  segment_t           queue [READER_QUEUE];
  logic [QUEUE_W-1:0] queue_head;
  logic [QUEUE_W-1:0] queue_tail;
  logic [QUEUE_W:0]   queue_count;

  // current segment
  logic        current_valid;
  segment_t    current;
  logic [3:0]  current_word;

  // words launched and not yet taken by the aligner
  logic [2:0]  occupancy;

  // output buffer
  output_word_t          held [OUTPUT_DEPTH];
  logic [OUTPUT_W-1:0]   held_count;

  segment_t     incoming;
  segment_t     next_segment;
  logic         queue_empty;
  logic         current_free;
  logic         load_from_queue;
  logic         load_from_release;
  logic         load;
  logic         release_take;
  logic         push;
  logic         live_match;
  logic         writing;
  logic         readable;
  logic         end_known;
  logic [6:0]   segment_length;
  logic [3:0]   known_last_word;
  logic         last_if_known;
  logic         last_if_ended;
  logic         last_if_open;
  logic         is_data;
  logic         is_discard;
  logic         is_flush;
  logic         is_last;
  logic         credit;
  logic         launch_data;
  logic         launch_flush;
  logic         discard_done;
  logic         current_finish;
  word_tag_t    launched;
  output_word_t returned;
  output_word_t head;
  logic         held_any;
  logic         handoff;
  logic         hold_in;
  logic         held_pop;
  logic [OUTPUT_W-1:0] held_write;

  // A segment released with its length unknown takes it from the live status
  // once the intake has seen its end. The live status keeps that length only up
  // to the next header word 1, so a later release must carry the length.
  always_comb begin
    incoming.kind = rel_kind;
    incoming.flow = rel_flow;
    incoming.slot = rel_slot;
    incoming.pfv = rel_pfv;
    incoming.pointer = rel_pointer;
    incoming.disc = rel_disc;
    incoming.known = rel_length_known || (live_valid && live_done && live_slot == rel_slot);
    incoming.length = rel_length_known ? rel_length : live_length;
  end

  assign queue_empty = queue_count == '0;
  assign rel_ready = !queue_count[QUEUE_W];

  // An entry taken in the cycle the intake sees its end learns its length in
  // the next cycle, while the live status still holds it.
  assign next_segment = queue_empty ? incoming : queue[queue_head];

  // current segment progress
  assign is_data = current.kind == KIND_DATA;
  assign is_discard = current.kind == KIND_DISCARD;
  assign is_flush = current.kind[1];

  assign live_match = live_valid && live_slot == current.slot;
  assign writing = live_match && !live_done;
  assign readable = !writing || {1'b0, current_word} < live_words_written;
  assign end_known = current.known || (live_match && live_done);

  // Until its end is seen, a segment still arriving is taken to be 16 words, so
  // the 16th word is always last and a segment cut at 64 bytes ends there. The
  // three cases are compared in parallel to keep the select late.
  always_comb begin
    if (current.known) begin
      segment_length = current.length;
    end else if (end_known) begin
      segment_length = live_length;
    end else begin
      segment_length = 7'd64;
    end
  end

  assign known_last_word = 4'((current.length - 7'd1) >> 2);
  assign last_if_known = current_word == known_last_word;
  assign last_if_ended = {1'b0, current_word} + 5'd1 == live_words_written;
  assign last_if_open = current_word == 4'd15;

  always_comb begin
    if (current.known) begin
      is_last = last_if_known;
    end else if (end_known) begin
      is_last = last_if_ended;
    end else begin
      is_last = last_if_open;
    end
  end
  assign credit = !occupancy[2];

  assign launch_data = current_valid && is_data && readable && credit;
  assign launch_flush = current_valid && is_flush && credit;
  assign discard_done = current_valid && is_discard && !writing;
  assign current_finish = (launch_data && is_last) || launch_flush || discard_done;

  // next entry, straight from the release stream when the queue is empty
  assign current_free = !current_valid || current_finish;
  assign load_from_queue = current_free && !queue_empty;
  assign load_from_release = current_free && queue_empty && rel_valid;
  assign load = load_from_queue || load_from_release;
  assign release_take = rel_valid && rel_ready;
  assign push = release_take && !load_from_release;

  // tag of the word or token launched in this cycle
  always_comb begin
    launched.valid = launch_data || launch_flush;
    launched.flush = is_flush;
    launched.first = is_data && current_word == 4'd0;
    launched.last = is_data && is_last;
    launched.bytes = 3'd4;
    if (is_last && segment_length[1:0] != 2'd0) begin
      launched.bytes = {1'b0, segment_length[1:0]};
    end
    launched.pfv = current.pfv;
    launched.disc = current.disc;
    launched.pointer = current.pointer;
    launched.flow = current.flow;
  end

  // reader queue pointers
  logic pointer_clk;

  ura_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push || load_from_queue),
    .scan_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + QUEUE_W'(1);
      end
      if (load_from_queue) begin
        queue_head <= queue_head + QUEUE_W'(1);
      end
      if (push && !load_from_queue) begin
        queue_count <= queue_count + (QUEUE_W+1)'(1);
      end else if (load_from_queue && !push) begin
        queue_count <= queue_count - (QUEUE_W+1)'(1);
      end
    end
  end

  // reader queue entries
  // The entries share one gate. With a gate for each entry the array reads
  // as a memory with a write clock per entry, which the mutant proofs cannot
  // turn into flops.
  logic [READER_QUEUE-1:0] queue_learns;
  logic                    queue_clk;

  always_comb begin
    for (int entry = 0; entry < READER_QUEUE; entry++) begin
      queue_learns[entry] = !queue[entry].known && live_valid && live_done && live_slot == queue[entry].slot;
    end
  end

  ura_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (release_take || queue_learns != '0),
    .scan_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < READER_QUEUE; entry++) begin
      if (queue_learns[entry]) begin
        queue[entry].known <= 1'b1;
        queue[entry].length <= live_length;
      end
    end
    // The tail entry is free, so it is written on every handshake and only
    // kept when the tail moves. This keeps the bypass decision off its enable.
    if (release_take) begin
      queue[queue_tail] <= incoming;
    end
  end

  // current segment
  logic current_learns;
  logic current_clk;

  assign current_learns = !current.known && live_match && live_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_word <= '0;
    end else if (load) begin
      current_valid <= 1'b1;
      current_word <= '0;
    end else begin
      if (current_finish) begin
        current_valid <= 1'b0;
      end
      if (launch_data) begin
        current_word <= current_word + 4'd1;
      end
    end
  end

  // segment fields, loaded from the next entry or given the length as it arrives
  ura_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load || current_learns),
    .scan_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (load) begin
      current <= next_segment;
    end else begin
      current.known <= 1'b1;
      current.length <= live_length;
    end
  end

  // read request, slot release and segment start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_read_slot <= '0;
      bank_read_word <= '0;
      bank_read_tag <= '0;
      free_release <= 1'b0;
      free_release_slot <= '0;
      seg_start_valid <= 1'b0;
      seg_start_flow <= '0;
    end else begin
      bank_read <= launch_data;
      bank_read_slot <= current.slot;
      bank_read_word <= current_word;
      bank_read_tag <= launched;
      free_release <= (launch_data && is_last) || discard_done;
      free_release_slot <= current.slot;
      seg_start_valid <= load && next_segment.kind == KIND_DATA;
      seg_start_flow <= next_segment.flow;
    end
  end

  // output buffer, bypassed while empty
  assign returned.tag = read_tag;
  assign returned.data = read_data;
  assign held_any = held_count != '0;
  assign head = held_any ? held[0] : returned;
  assign rdw_valid = held_any || returned.tag.valid;
  assign handoff = rdw_valid && al_ready;
  assign held_pop = held_any && al_ready;
  assign hold_in = returned.tag.valid && (held_any || !al_ready);
  assign held_write = held_count - OUTPUT_W'(held_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      occupancy <= '0;
    end else begin
      held_count <= held_count + OUTPUT_W'(hold_in) - OUTPUT_W'(held_pop);
      occupancy <= occupancy + 3'(launched.valid) - 3'(handoff);
    end
  end

  // held words, on one gate for the same reason as the queue
  logic held_clk;

  ura_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_in || held_pop),
    .scan_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
      if (held_pop && entry < OUTPUT_DEPTH - 1) begin
        held[entry] <= held[entry+1];
      end
      if (hold_in && OUTPUT_W'(entry) == held_write) begin
        held[entry] <= returned;
      end
    end
  end

  assign rdw_kind = head.tag.flush;
  assign rdw_flow = head.tag.flow;
  assign rdw_data = head.data;
  assign rdw_bytes = head.tag.bytes;
  assign rdw_first = head.tag.first;
  assign rdw_last = head.tag.last;
  assign rdw_pfv = head.tag.pfv;
  assign rdw_pointer = head.tag.pointer;
  assign rdw_disc = head.tag.disc;

endmodule
