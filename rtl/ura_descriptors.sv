// Descriptor memory and in-order release sequencer of Lungfish-URA.
// Every tracker decision, expiry or flush is one sequencer entry: an optional
// direct segment, then the held entries of one hold context read from the
// descriptor memory, then for a flush a FLUSH token. Items leave one per cycle
// through a read stage and a small output FIFO to the reader, in entry order.
// A release-pending mask per context keeps a new hold from overwriting an
// entry whose release has not been read yet.
module ura_descriptors
  import ura_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // sequencer entries from the tracker
  input  logic                 push_valid,
  input  logic                 push_flush,
  input  logic [FLOW_W-1:0]    push_flow,
  input  logic                 push_direct,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic                 push_pfv,
  input  logic [5:0]           push_pointer,
  input  logic                 push_disc,
  input  logic [CTX_W-1:0]     push_ctx,
  input  logic [2:0]           push_start,
  input  logic [WINDOW-1:0]    push_mask,

  // held segment from the tracker
  input  logic                 hold_valid,
  input  logic [FLOW_W-1:0]    hold_flow,
  input  logic [CTX_W-1:0]     hold_ctx,
  input  logic [2:0]           hold_index,
  input  logic [SEQ_W-4:0]     hold_seq_high,
  input  logic                 hold_pfv,
  input  logic [5:0]           hold_pointer,
  input  logic [SLOT_W-1:0]    hold_slot,

  // state for the tracker
  output logic [CONTEXTS-1:0]  context_pending,
  output logic                 hold_busy,
  output logic [FLOW_W-1:0]    hold_busy_flow,
  output logic                 entry_room,
  output logic                 held_release,

  // segment end from the intake
  input  logic                 seg_end_valid,
  input  logic [SLOT_W-1:0]    seg_end_slot,
  input  logic [6:0]           seg_end_length,
  input  logic                 seg_end_hold,

  // to the intake
  output logic                 seq_room,
  output logic                 header_room,
  output logic                 hold_would_wait,

  // release stream to the reader
  output logic                 rel_valid,
  input  logic                 rel_ready,
  output logic [1:0]           rel_kind,
  output logic [FLOW_W-1:0]    rel_flow,
  output logic [SLOT_W-1:0]    rel_slot,
  output logic [6:0]           rel_length,
  output logic                 rel_length_known,
  output logic                 rel_pfv,
  output logic [5:0]           rel_pointer,
  output logic                 rel_disc
);

  localparam int ENTRY_DEPTH = 4;
  localparam int ENTRY_W = $clog2(ENTRY_DEPTH);
  localparam int OUT_DEPTH = 3;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DISCARD = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  typedef struct packed {
    logic              flush;
    logic [FLOW_W-1:0] flow;
    logic              direct;
    logic [SLOT_W-1:0] slot;
    logic              pfv;
    logic [5:0]        pointer;
    logic [6:0]        length;
    logic              known;
    logic              disc;
    logic [CTX_W-1:0]  ctx;
    logic [2:0]        position;
    logic [WINDOW-1:0] mask;
  } entry_t;

  typedef struct packed {
    logic [1:0]        kind;
    logic [FLOW_W-1:0] flow;
    logic [SLOT_W-1:0] slot;
    logic [6:0]        length;
    logic              known;
    logic              pfv;
    logic [5:0]        pointer;
    logic              disc;
    logic              held;
  } item_t;

  // descriptor word: slot, length (1 to 64), sequence[12:3], pointer flag and offset
  function automatic logic [31:0] pack_descriptor(input logic [SLOT_W-1:0] slot,
                                                  input logic [6:0] length,
                                                  input logic [SEQ_W-4:0] seq_high,
                                                  input logic pfv,
                                                  input logic [5:0] pointer);
    return {1'b0, slot, length, seq_high, pfv, pointer};
  endfunction

  function automatic logic direct_ends(input logic direct,
                                       input logic known,
                                       input logic [SLOT_W-1:0] slot,
                                       input logic end_valid,
                                       input logic end_hold,
                                       input logic [SLOT_W-1:0] end_slot);
    return direct && !known && end_valid && !end_hold && slot == end_slot;
  endfunction

  // release-pending mask per context
  logic [CONTEXTS-1:0][WINDOW-1:0] pending;
  logic              read_launch;
  logic [CTX_W-1:0]  read_ctx;
  logic [2:0]        read_index;
  logic              pending_clk;

  ura_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((push_valid && push_mask != '0) || read_launch),
    .scan_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pending[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int i = 0; i < WINDOW; i++) begin
          if (push_valid && push_ctx == CTX_W'(c) && push_mask[i]) begin
            pending[c][i] <= 1'b1;
          end else if (read_launch && read_ctx == CTX_W'(c) && read_index == 3'(i)) begin
            pending[c][i] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_pending[c] = pending[c] != '0;
    end
  end

  // held segment waiting for its segment end and for its entry to be read
  logic              hold_active;
  logic              hold_ended;
  logic [FLOW_W-1:0] hold_record_flow;
  logic [CTX_W-1:0]  hold_record_ctx;
  logic [2:0]        hold_record_index;
  logic [SEQ_W-4:0]  hold_record_seq_high;
  logic              hold_record_pfv;
  logic [5:0]        hold_record_pointer;
  logic [SLOT_W-1:0] hold_record_slot;
  logic [6:0]        hold_record_length;
  logic              hold_entry_pending;
  logic              hold_end_now;
  logic              write_enable;
  logic [7:0]        write_address;
  logic [31:0]       write_data;

  assign hold_entry_pending = pending[hold_record_ctx][hold_record_index];
  assign hold_end_now = seg_end_valid && seg_end_hold;
  assign write_enable = hold_active && (hold_ended || hold_end_now) && !hold_entry_pending;
  assign write_address = {hold_record_ctx, hold_record_index};
  assign write_data = pack_descriptor(hold_record_slot,
                                      hold_ended ? hold_record_length : seg_end_length,
                                      hold_record_seq_high, hold_record_pfv,
                                      hold_record_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
      hold_ended <= 1'b0;
    end else if (hold_valid) begin
      hold_active <= 1'b1;
      hold_ended <= 1'b0;
    end else if (write_enable) begin
      hold_active <= 1'b0;
      hold_ended <= 1'b0;
    end else if (hold_active && hold_end_now) begin
      hold_ended <= 1'b1;
    end
  end

  // hold record
  logic record_clk;
  logic length_clk;

  ura_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .scan_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_record_flow <= '0;
      hold_record_ctx <= '0;
      hold_record_index <= '0;
    end else begin
      hold_record_flow <= hold_flow;
      hold_record_ctx <= hold_ctx;
      hold_record_index <= hold_index;
    end
  end

  always_ff @(posedge record_clk) begin
    hold_record_seq_high <= hold_seq_high;
    hold_record_pfv <= hold_pfv;
    hold_record_pointer <= hold_pointer;
    hold_record_slot <= hold_slot;
  end

  ura_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (hold_end_now),
    .scan_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    hold_record_length <= seg_end_length;
  end

  assign hold_busy = hold_active;
  assign hold_busy_flow = hold_record_flow;

  // descriptor memory
  // Bit 31 and the sequence bits of a read word are not used here, since the
  // reader needs neither; they are kept in the word for checks of the memory.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ura_sram_256x32 u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (4'hf),
    .write_data    (write_data),
    .read_enable   (read_launch),
    .read_address  ({read_ctx, read_index}),
    .read_data     (read_data)
  );

  // entry FIFO
  entry_t [ENTRY_DEPTH-1:0] entries;
  logic [ENTRY_W-1:0] entry_read;
  logic [ENTRY_W-1:0] entry_write;
  logic [ENTRY_W:0]   entry_count;
  entry_t             head;
  entry_t             head_next;
  logic               entry_push;
  logic               entry_pop;
  logic [ENTRY_W:0]   entry_count_next;

  // output FIFO, head at index 0
  item_t              out_items [OUT_DEPTH];
  logic [1:0]         out_count;
  logic               out_pop;
  logic               bypass;

  // read stage between the launch and the output FIFO
  logic               stage_valid;
  logic               stage_memory;
  item_t              stage_item;
  item_t              launch_item;
  logic               launch;
  logic               launch_memory;
  logic               room;

  // next held entry of the head, from its position on
  logic [WINDOW-1:0]  rotated;
  logic [2:0]         step;
  logic [2:0]         next_index;

  assign head = entries[entry_read];
  assign rotated = (head.mask >> head.position) | (head.mask << (4'(WINDOW) - {1'b0, head.position}));

  always_comb begin
    step = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        step = 3'(i);
      end
    end
  end

  assign next_index = head.position + step;

  // launch one item of the head entry when the output FIFO will have room
  assign out_pop = rel_valid && rel_ready;
  assign room = ({1'b0, out_count} + {2'b0, stage_valid}) < (3'(OUT_DEPTH) + {2'b0, out_pop});

  always_comb begin
    head_next = head;
    launch = 1'b0;
    launch_memory = 1'b0;
    entry_pop = 1'b0;
    launch_item = '0;
    launch_item.flow = head.flow;
    launch_item.disc = head.disc;
    read_ctx = head.ctx;
    read_index = next_index;
    if (entry_count != '0 && room) begin
      launch = 1'b1;
      head_next.disc = 1'b0;
      if (head.direct) begin
        launch_item.kind = KIND_DATA;
        launch_item.slot = head.slot;
        launch_item.length = head.length;
        launch_item.known = head.known;
        launch_item.pfv = head.pfv;
        launch_item.pointer = head.pointer;
        head_next.direct = 1'b0;
        entry_pop = head.mask == '0 && !head.flush;
      end else if (head.mask != '0) begin
        launch_memory = 1'b1;
        launch_item.kind = head.flush ? KIND_DISCARD : KIND_DATA;
        launch_item.held = 1'b1;
        head_next.mask[next_index] = 1'b0;
        head_next.position = next_index + 3'd1;
        entry_pop = head_next.mask == '0 && !head.flush;
      end else begin
        launch_item.kind = KIND_FLUSH;
        head_next.flush = 1'b0;
        entry_pop = 1'b1;
      end
    end
  end

  assign read_launch = launch_memory;

  // a direct segment goes straight to the output FIFO when nothing is ahead of it
  assign bypass = push_valid && push_direct && entry_count == '0 && !stage_valid
                  && out_count < 2'(OUT_DEPTH);
  assign entry_push = push_valid && (push_flush || push_mask != '0 || (push_direct && !bypass));

  assign entry_count_next = entry_count + (ENTRY_W + 1)'(entry_push)
                            - (ENTRY_W + 1)'(entry_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_read <= '0;
      entry_write <= '0;
      entry_count <= '0;
    end else begin
      if (entry_pop) begin
        entry_read <= entry_read + ENTRY_W'(1);
      end
      if (entry_push) begin
        entry_write <= entry_write + ENTRY_W'(1);
      end
      entry_count <= entry_count_next;
    end
  end

  // entries, gated open at a push, at a launch from the head and at the end
  // of a direct segment
  // The gate opens on every push at the tail, also one that bypasses the
  // entries or carries no mask. This keeps the entry decision, which sits
  // behind the tracker's header compare, off the gate's enable.
  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_ends;
    logic entry_head;
    logic entry_pushed;
    logic entry_tail;

    assign entry_ends = direct_ends(entries[i].direct, entries[i].known, entries[i].slot,
                                    seg_end_valid, seg_end_hold, seg_end_slot);
    assign entry_head = launch && entry_read == ENTRY_W'(i);
    assign entry_pushed = push_valid && entry_write == ENTRY_W'(i);
    assign entry_tail = entry_push && entry_write == ENTRY_W'(i);

    ura_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_ends || entry_head || entry_pushed),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else begin
        if (entry_ends) begin
          entries[i].length <= seg_end_length;
          entries[i].known <= 1'b1;
        end
        if (entry_head && !entry_pop) begin
          entries[i] <= head_next;
        end
        if (entry_head && entry_pop) begin
          entries[i].direct <= 1'b0;
        end
        if (entry_tail) begin
          entries[i].flush <= push_flush;
          entries[i].flow <= push_flow;
          entries[i].direct <= push_direct && !bypass;
          entries[i].slot <= push_slot;
          entries[i].pfv <= push_pfv;
          entries[i].pointer <= push_pointer;
          entries[i].length <= '0;
          entries[i].known <= 1'b0;
          entries[i].disc <= push_disc;
          entries[i].ctx <= push_ctx;
          entries[i].position <= push_start;
          entries[i].mask <= push_mask;
        end
      end
    end
  end

  // The scanner pushes only when one entry stays free, for a header word 0
  // that the intake has already let in at the port. The port decides two
  // cycles before that word is taken, and the entry of the segment ahead or a
  // scanner push may land in between, so seq_room asks for two free entries
  // and header_room, sampled as the word is taken, for one.
  assign entry_room = entry_count < (ENTRY_W + 1)'(ENTRY_DEPTH - 1);

  logic hold_waits;

  assign hold_waits = hold_valid ? pending[hold_ctx][hold_index]
                                 : (hold_active && !write_enable && hold_entry_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_room <= 1'b1;
      header_room <= 1'b1;
    end else begin
      seq_room <= (entry_count_next <= (ENTRY_W + 1)'(ENTRY_DEPTH - 2)) && !hold_waits;
      header_room <= (entry_count_next <= (ENTRY_W + 1)'(ENTRY_DEPTH - 1)) && !hold_waits;
    end
  end

  // A hold judged now would wait for its descriptor write. This is looked up
  // at every header word 1, before the judgement, so that the port can stop
  // ahead of the next segment without a path from the tracker's compare.
  assign hold_would_wait = pending[hold_ctx][hold_index];

  // read stage: memory data arrives after the falling edge and goes into the
  // output FIFO with no more than a field select in front
  logic stage_ends;
  logic stage_clk;

  assign stage_ends = direct_ends(stage_item.kind == KIND_DATA && !stage_item.held, stage_item.known,
                                  stage_item.slot, seg_end_valid, seg_end_hold, seg_end_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_memory <= 1'b0;
    end else begin
      stage_valid <= launch;
      stage_memory <= launch_memory;
    end
  end

  ura_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (launch || stage_ends),
    .scan_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_item <= '0;
    end else if (launch) begin
      stage_item <= launch_item;
      if (direct_ends(launch_item.kind == KIND_DATA && !launch_item.held, launch_item.known,
                      launch_item.slot, seg_end_valid, seg_end_hold, seg_end_slot)) begin
        stage_item.length <= seg_end_length;
        stage_item.known <= 1'b1;
      end
    end else begin
      stage_item.length <= seg_end_length;
      stage_item.known <= 1'b1;
    end
  end

  item_t stage_out;

  always_comb begin
    stage_out = stage_item;
    if (stage_memory) begin
      stage_out.slot = read_data[30:24];
      stage_out.length = read_data[23:17];
      stage_out.known = 1'b1;
      stage_out.pfv = read_data[6];
      stage_out.pointer = read_data[5:0];
    end else if (direct_ends(stage_item.kind == KIND_DATA && !stage_item.held, stage_item.known,
                             stage_item.slot, seg_end_valid, seg_end_hold, seg_end_slot)) begin
      stage_out.length = seg_end_length;
      stage_out.known = 1'b1;
    end
  end

  // output FIFO
  item_t bypass_item;
  logic  out_push;
  item_t out_new;
  logic [1:0] out_slot;

  always_comb begin
    bypass_item = '0;
    bypass_item.kind = KIND_DATA;
    bypass_item.flow = push_flow;
    bypass_item.slot = push_slot;
    bypass_item.pfv = push_pfv;
    bypass_item.pointer = push_pointer;
    bypass_item.disc = push_disc;
  end

  logic [OUT_DEPTH-1:0] item_ends;

  assign out_push = stage_valid || bypass;
  assign out_new = stage_valid ? stage_out : bypass_item;
  assign out_slot = out_count - 2'(out_pop);

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      item_ends[i] = direct_ends(out_items[i].kind == KIND_DATA && !out_items[i].held,
                                 out_items[i].known, out_items[i].slot,
                                 seg_end_valid, seg_end_hold, seg_end_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
    end
  end

  // output items, each taking the new item or the one behind it, or learning
  // its length in place
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_item
    logic item_clk;
    logic item_fill;
    logic item_shift;

    assign item_fill = out_push && out_slot == 2'(i);
    assign item_shift = out_pop && i + 1 < OUT_DEPTH;

    ura_clock_gate u_gate (
      .clk         (clk),
      .enable      (item_fill || item_shift || item_ends[i]),
      .scan_enable (scan_en),
      .gated_clk   (item_clk)
    );

    if (i + 1 < OUT_DEPTH) begin : g_shift
      always_ff @(posedge item_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_items[i] <= '0;
        end else if (item_fill) begin
          out_items[i] <= out_new;
        end else if (item_shift) begin
          out_items[i] <= out_items[i + 1];
          if (item_ends[i + 1]) begin
            out_items[i].length <= seg_end_length;
            out_items[i].known <= 1'b1;
          end
        end else begin
          out_items[i].length <= seg_end_length;
          out_items[i].known <= 1'b1;
        end
      end
    end else begin : g_last
      always_ff @(posedge item_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_items[i] <= '0;
        end else if (item_fill) begin
          out_items[i] <= out_new;
        end else begin
          out_items[i].length <= seg_end_length;
          out_items[i].known <= 1'b1;
        end
      end
    end
  end

  // release stream; a direct segment that ends in this cycle has its length
  logic head_ends;

  assign head_ends = direct_ends(out_items[0].kind == KIND_DATA && !out_items[0].held,
                                 out_items[0].known, out_items[0].slot,
                                 seg_end_valid, seg_end_hold, seg_end_slot);
  assign rel_valid = out_count != '0;
  assign rel_kind = out_items[0].kind;
  assign rel_flow = out_items[0].flow;
  assign rel_slot = out_items[0].slot;
  assign rel_length = head_ends ? seg_end_length : out_items[0].length;
  assign rel_length_known = out_items[0].known || head_ends;
  assign rel_pfv = out_items[0].pfv;
  assign rel_pointer = out_items[0].pointer;
  assign rel_disc = out_items[0].disc;
  assign held_release = out_pop && out_items[0].held;

endmodule
