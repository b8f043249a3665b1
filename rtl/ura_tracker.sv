// Reorder tracker of Lungfish-URA.
// Each flow's row (expected sequence, window, gap timer, hold context) is read
// into a register in the cycle of header word 0, then judged and written back
// in the cycle of header word 1. A scanner visits one flow per cycle through the
// same row port to expire gap timers, flush disabled flows and return idle hold
// contexts. We drop a scanner write-back whenever a header holds a copy of a
// row, and the scanner repeats that visit.
module ura_tracker
  import ura_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // header from the intake
  input  logic                 hdr0_valid,
  input  logic [FLOW_W-1:0]    hdr0_flow,
  input  logic                 hdr1_valid,
  input  logic [FLOW_W-1:0]    hdr1_flow,
  input  logic [SEQ_W-1:0]     hdr1_seq,
  input  logic                 hdr1_pfv,
  input  logic [5:0]           hdr1_pointer,
  input  logic                 hdr1_discard,
  input  logic [SLOT_W-1:0]    free_slot,
  input  logic                 seg_end_valid,

  // decision, in the cycle after header word 1
  output logic                 dec_valid,
  output logic                 dec_accept,
  output logic                 dec_hold,

  // flow control
  input  logic [FLOWS-1:0]     flow_enable,
  output logic [FLOWS-1:0]     flow_flush_busy,
  input  logic                 flush_done,
  input  logic [FLOW_W-1:0]    flush_done_flow,

  // configuration
  input  logic [6:0]           cfg_gap_timeout,
  input  logic [15:0]          cfg_gap_tick,
  input  logic [6:0]           cfg_hold_limit,

  // release sequencer entries
  output logic                 push_valid,
  output logic                 push_flush,
  output logic [FLOW_W-1:0]    push_flow,
  output logic                 push_direct,
  output logic [SLOT_W-1:0]    push_slot,
  output logic                 push_pfv,
  output logic [5:0]           push_pointer,
  output logic                 push_disc,
  output logic [CTX_W-1:0]     push_ctx,
  output logic [2:0]           push_start,
  output logic [WINDOW-1:0]    push_mask,

  // held segment, its descriptor is written at the segment end
  output logic                 hold_valid,
  output logic [FLOW_W-1:0]    hold_flow,
  output logic [CTX_W-1:0]     hold_ctx,
  output logic [2:0]           hold_index,
  output logic [SEQ_W-4:0]     hold_seq_high,
  output logic                 hold_pfv,
  output logic [5:0]           hold_pointer,
  output logic [SLOT_W-1:0]    hold_slot,

  // state of the descriptors unit
  input  logic [CONTEXTS-1:0]  context_pending,
  input  logic                 hold_busy,
  input  logic [FLOW_W-1:0]    hold_busy_flow,
  input  logic                 entry_room,
  input  logic                 held_release,

  // counter increments and interrupt events
  output logic                 count_segments_accepted,
  output logic                 count_drop_refused,
  output logic                 count_drop_late,
  output logic                 count_drop_far,
  output logic                 count_drop_no_context,
  output logic                 count_drop_hold_limit,
  output logic                 count_gap_expiries,
  output logic                 irq_gap,
  output logic                 irq_drop
);

  localparam int TIME_W = 8;

  typedef struct packed {
    logic [SEQ_W-1:0]  expected;
    logic [WINDOW-1:0] window;
    logic [TIME_W-1:0] start;
    logic              sync;
    logic              timer;
    logic              ctx_valid;
    logic [CTX_W-1:0]  ctx;
  } row_t;

  // Plan of a release run: the run of held segments that starts at the lowest
  // held bit (or at bit 0 for the expected segment), and the shift that moves
  // the window past it. Adding the lowest bit carries through the run.
  typedef struct packed {
    logic [WINDOW-1:0] run;
    logic [3:0]        shift;
  } plan_t;

  function automatic plan_t release_plan(input logic [WINDOW-1:0] window,
                                         input logic from_lowest);
    plan_t             plan;
    logic [WINDOW-1:0] low;
    logic [WINDOW:0]   sum;
    low = from_lowest ? (window & (~window + WINDOW'(1))) : WINDOW'(1);
    sum = {1'b0, window} + {1'b0, low};
    plan.run = window & ~sum[WINDOW-1:0];
    plan.shift = 4'(WINDOW + 1);
    for (int i = WINDOW; i >= 0; i--) begin
      if (sum[i]) begin
        plan.shift = 4'(i + 1);
      end
    end
    return plan;
  endfunction

  function automatic logic [2:0] lowest_bit(input logic [WINDOW-1:0] value);
    logic [2:0] index;
    index = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (value[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [WINDOW-1:0] rotate_left(input logic [WINDOW-1:0] value,
                                                   input logic [2:0] amount);
    return (value << amount) | (value >> (4'(WINDOW) - {1'b0, amount}));
  endfunction

  // gap timer tick
  // The prescaler counts up and compares with the period, so that a new
  // GAP_TICK takes effect within the tick in progress. A down-counter loaded at
  // reset would first run out the default 1024 cycles.
  logic [15:0]       tick_phase;
  logic [TIME_W-1:0] tick_count;
  logic [15:0]       tick_period;

  assign tick_period = (cfg_gap_tick < 16'd4) ? 16'd4 : cfg_gap_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_phase <= 16'd1;
      tick_count <= '0;
    end else if (tick_phase >= tick_period) begin
      tick_phase <= 16'd1;
      tick_count <= tick_count + TIME_W'(1);
    end else begin
      tick_phase <= tick_phase + 16'd1;
    end
  end

  // row storage, one gated clock per row
  row_t              rows [FLOWS];
  logic              write_valid;
  logic [FLOW_W-1:0] write_flow;
  row_t              write_row;

  for (genvar f = 0; f < FLOWS; f++) begin : g_row
    logic row_clk;
    row_t row_value;

    ura_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_flow == FLOW_W'(f)),
      .scan_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_value <= '0;
      end else begin
        row_value <= write_row;
      end
    end

    assign rows[f] = row_value;
  end

  // row read port, used by headers and the scanner
  logic [FLOW_W-1:0] scan_index;
  logic [FLOW_W-1:0] read_index;
  row_t              read_row;

  assign read_index = hdr0_valid ? hdr0_flow : scan_index;
  assign read_row = flow_known(read_index) ? rows[read_index] : '0;

  // header copy, taken with header word 0
  logic              rx_active;
  logic [FLOW_W-1:0] rx_flow;
  row_t              hdr_row;
  logic [FLOW_W-1:0] hdr_flow;
  logic              header_open;

  always_ff @(posedge clk) begin
    if (hdr0_valid) begin
      hdr_row <= read_row;
      hdr_flow <= hdr0_flow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_open <= 1'b0;
    end else if (hdr0_valid) begin
      header_open <= 1'b1;
    end else if (hdr1_valid) begin
      header_open <= 1'b0;
    end
  end

  // flow enable, flush state
  logic [FLOWS-1:0] enable_seen;
  logic [FLOWS-1:0] flush_busy;
  logic [FLOWS-1:0] flush_queued;
  logic             scan_flush_write;
  logic [FLOW_W-1:0] scan_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
      flush_busy <= '0;
      flush_queued <= '0;
    end else begin
      enable_seen <= flow_enable;
      for (int f = 0; f < FLOWS; f++) begin
        if (enable_seen[f] && !flow_enable[f]) begin
          flush_busy[f] <= 1'b1;
          flush_queued[f] <= 1'b0;
        end else if (flush_done && flush_done_flow == FLOW_W'(f)) begin
          flush_busy[f] <= 1'b0;
          flush_queued[f] <= 1'b0;
        end else if (scan_flush_write && scan_flow == FLOW_W'(f)) begin
          flush_queued[f] <= 1'b1;
        end
      end
    end
  end

  assign flow_flush_busy = flush_busy;

  // hold contexts and the slot-hold count
  logic [CONTEXTS-1:0] ctx_free;
  logic                ctx_pick_valid;
  logic [CTX_W-1:0]    ctx_pick;
  logic [SLOT_W-1:0]   held_count;
  logic [6:0]          hold_limit;

  assign hold_limit = (cfg_hold_limit > 7'(HOLD_LIMIT_DEFAULT)) ? 7'(HOLD_LIMIT_DEFAULT)
                                                                : cfg_hold_limit;

  // header judgement, in the cycle of header word 1
  logic [SEQ_W-1:0]  distance;
  logic              refused;
  logic              judged;
  logic              in_window;
  logic              late;
  logic              far;
  logic              already_held;
  logic              ctx_ok;
  logic              limit_ok;
  logic              accept_direct;
  logic              accept_hold;
  logic              drop_late;
  logic              drop_far;
  logic              drop_no_context;
  logic              drop_hold_limit;
  logic [2:0]        hold_bit;
  logic [CTX_W-1:0]  hold_context;
  plan_t             header_plan;
  logic [2:0]        header_base;
  row_t              header_row;
  logic              header_write;

  assign distance = hdr1_seq - hdr_row.expected;
  assign refused = !flow_known(hdr1_flow) || !flow_enable[hdr1_flow] || flush_busy[hdr1_flow];
  assign judged = hdr1_valid && !hdr1_discard && !refused;
  assign in_window = distance != '0 && distance <= SEQ_W'(WINDOW);
  assign late = distance[SEQ_W-1];
  assign far = !in_window && !late && distance != '0;
  assign hold_bit = distance[2:0] - 3'd1;
  assign already_held = hdr_row.window[hold_bit];
  assign ctx_ok = hdr_row.ctx_valid || ctx_pick_valid;
  assign limit_ok = held_count < hold_limit;
  assign hold_context = hdr_row.ctx_valid ? hdr_row.ctx : ctx_pick;

  assign accept_direct = judged && (!hdr_row.sync || distance == '0);
  assign accept_hold = judged && hdr_row.sync && in_window && !already_held && ctx_ok && limit_ok;
  assign drop_late = judged && hdr_row.sync && (late || (in_window && already_held));
  assign drop_no_context = judged && hdr_row.sync && in_window && !already_held && !ctx_ok;
  assign drop_hold_limit = judged && hdr_row.sync && in_window && !already_held && ctx_ok
                           && !limit_ok;
  assign drop_far = judged && hdr_row.sync && far;

  // the window of an unsynchronized row is empty, so no run is released
  assign header_plan = release_plan(hdr_row.window, 1'b0);
  assign header_base = hdr1_seq[2:0] + 3'd1;

  always_comb begin
    header_row = hdr_row;
    if (accept_direct) begin
      header_row.sync = 1'b1;
      header_row.expected = hdr1_seq + SEQ_W'(header_plan.shift);
      header_row.window = hdr_row.window >> header_plan.shift;
      header_row.timer = (hdr_row.window >> header_plan.shift) != '0;
      header_row.start = tick_count;
    end else if (accept_hold) begin
      header_row.window = hdr_row.window | (WINDOW'(1) << hold_bit);
      header_row.ctx_valid = 1'b1;
      header_row.ctx = hold_context;
    end
    if ((accept_hold || drop_far) && !hdr_row.timer) begin
      header_row.timer = 1'b1;
      header_row.start = tick_count;
    end
  end

  assign header_write = hdr1_valid && !hdr1_discard;

  // scanner evaluation of the row it read in the cycle before
  logic              scan_valid;
  row_t              scan_row;
  logic [TIME_W-1:0] age;
  logic [TIME_W-1:0] timeout;
  logic              blocked;
  logic              scan_enabled;
  logic              flushing;
  logic              do_flush;
  logic              do_expire;
  logic              do_clamp;
  logic              do_return;
  logic              releases;
  logic              scan_action;
  logic              can_write;
  logic              scan_write;
  logic              scan_retry;
  plan_t             expire_plan;
  row_t              scanned_row;

  assign age = tick_count - scan_row.start;
  assign timeout = (cfg_gap_timeout == '0) ? TIME_W'(1) : TIME_W'(cfg_gap_timeout);
  assign blocked = (rx_active && rx_flow == scan_flow)
                   || (hold_busy && hold_busy_flow == scan_flow);
  assign scan_enabled = flow_known(scan_flow) && flow_enable[scan_flow] && !flush_busy[scan_flow];
  assign flushing = flow_known(scan_flow) && flush_busy[scan_flow] && !flush_queued[scan_flow];
  assign do_flush = scan_valid && flushing && !blocked && entry_room;
  assign do_expire = scan_valid && !flushing && scan_enabled && scan_row.sync && scan_row.timer
                     && age > timeout && !blocked
                     && (scan_row.window == '0 || entry_room);
  assign do_clamp = scan_valid && scan_row.timer && age[TIME_W-1] && !do_flush && !do_expire;
  assign releases = (do_flush || do_expire) && scan_row.window != '0;
  assign expire_plan = release_plan(scan_row.window, 1'b1);

  always_comb begin
    scanned_row = scan_row;
    if (do_flush) begin
      scanned_row.sync = 1'b0;
      scanned_row.window = '0;
      scanned_row.timer = 1'b0;
    end else if (do_expire && scan_row.window == '0) begin
      scanned_row.sync = 1'b0;
      scanned_row.timer = 1'b0;
    end else if (do_expire) begin
      scanned_row.expected = scan_row.expected + SEQ_W'(expire_plan.shift);
      scanned_row.window = scan_row.window >> expire_plan.shift;
      scanned_row.timer = (scan_row.window >> expire_plan.shift) != '0;
      scanned_row.start = tick_count;
    end else if (do_clamp) begin
      // Hold the age at half the tick range so that a blocked expiry is not
      // lost when the tick count wraps.
      scanned_row.start = {~tick_count[TIME_W-1], tick_count[TIME_W-2:0]};
    end
    if (do_return) begin
      scanned_row.ctx_valid = 1'b0;
    end
  end

  assign do_return = scan_valid && scan_row.ctx_valid && scan_row.window == '0
                     && !context_pending[scan_row.ctx];
  assign scan_action = do_flush || do_expire || do_clamp || do_return;
  assign can_write = !hdr0_valid && !header_open;
  assign scan_write = scan_action && can_write;
  assign scan_retry = scan_action && !can_write;
  assign scan_flush_write = scan_write && do_flush;

  // row write port
  assign write_valid = header_write || scan_write;
  assign write_flow = header_write ? hdr_flow : scan_flow;
  assign write_row = header_write ? header_row : scanned_row;

  // scanner read, with this cycle's header write-back bypassed
  logic [FLOW_W-1:0] scan_next;

  assign scan_next = (scan_index == FLOW_W'(FLOWS - 1)) ? '0 : scan_index + FLOW_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
      scan_flow <= '0;
    end else if (scan_retry) begin
      scan_index <= scan_flow;
      scan_valid <= 1'b0;
    end else if (!hdr0_valid) begin
      scan_index <= scan_next;
      scan_valid <= 1'b1;
      scan_flow <= scan_index;
    end else begin
      scan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hdr0_valid) begin
      scan_row <= (header_write && hdr_flow == scan_index) ? header_row : read_row;
    end
  end

  // segment being received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_flow <= '0;
    end else if (hdr0_valid) begin
      rx_active <= 1'b1;
      rx_flow <= hdr0_flow;
    end else if (seg_end_valid) begin
      rx_active <= 1'b0;
    end else if (hdr1_valid && !accept_direct && !accept_hold) begin
      rx_active <= 1'b0;
    end
  end

  // context pool; the pick lags the pool by a cycle, which is safe because
  // allocations come with headers at least three cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_free <= '1;
      ctx_pick_valid <= 1'b1;
      ctx_pick <= '0;
    end else begin
      if (accept_hold && !hdr_row.ctx_valid) begin
        ctx_free[ctx_pick] <= 1'b0;
      end
      if (scan_write && do_return) begin
        ctx_free[scan_row.ctx] <= 1'b1;
      end
      ctx_pick_valid <= ctx_free != '0;
      ctx_pick <= '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (ctx_free[c]) begin
          ctx_pick <= CTX_W'(c);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (accept_hold && !held_release) begin
      held_count <= held_count + SLOT_W'(1);
    end else if (held_release && !accept_hold) begin
      held_count <= held_count - SLOT_W'(1);
    end
  end

  // sequencer entry, from the header or from the scanner
  logic [2:0] expire_base;

  assign expire_base = scan_row.expected[2:0] + 3'd1;

  always_comb begin
    push_valid = 1'b0;
    push_flush = 1'b0;
    push_flow = hdr_flow;
    push_direct = 1'b0;
    push_slot = free_slot;
    push_pfv = hdr1_pfv;
    push_pointer = hdr1_pointer;
    push_disc = 1'b0;
    push_ctx = hdr_row.ctx;
    push_start = header_base;
    push_mask = rotate_left(header_plan.run, header_base);
    if (accept_direct) begin
      push_valid = 1'b1;
      push_direct = 1'b1;
      push_disc = !hdr_row.sync;
    end else if (scan_write && (do_flush || releases)) begin
      push_valid = 1'b1;
      push_flush = do_flush;
      push_flow = scan_flow;
      push_disc = do_expire;
      push_ctx = scan_row.ctx;
      if (do_flush) begin
        push_start = expire_base;
        push_mask = rotate_left(scan_row.window, expire_base);
      end else begin
        push_start = expire_base + lowest_bit(scan_row.window);
        push_mask = rotate_left(expire_plan.run, expire_base);
      end
    end
  end

  assign hold_valid = accept_hold;
  assign hold_flow = hdr_flow;
  assign hold_ctx = hold_context;
  assign hold_index = hdr1_seq[2:0];
  assign hold_seq_high = hdr1_seq[SEQ_W-1:3];
  assign hold_pfv = hdr1_pfv;
  assign hold_pointer = hdr1_pointer;
  assign hold_slot = free_slot;

  // decision and event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_accept <= 1'b0;
      dec_hold <= 1'b0;
      count_segments_accepted <= 1'b0;
      count_drop_refused <= 1'b0;
      count_drop_late <= 1'b0;
      count_drop_far <= 1'b0;
      count_drop_no_context <= 1'b0;
      count_drop_hold_limit <= 1'b0;
      count_gap_expiries <= 1'b0;
      irq_gap <= 1'b0;
      irq_drop <= 1'b0;
    end else begin
      dec_valid <= hdr1_valid;
      dec_accept <= accept_direct || accept_hold;
      dec_hold <= accept_hold;
      count_segments_accepted <= accept_direct || accept_hold;
      count_drop_refused <= hdr1_valid && !hdr1_discard && refused;
      count_drop_late <= drop_late;
      count_drop_far <= drop_far;
      count_drop_no_context <= drop_no_context;
      count_drop_hold_limit <= drop_hold_limit;
      count_gap_expiries <= scan_write && do_expire;
      irq_gap <= scan_write && do_expire;
      irq_drop <= drop_no_context || drop_hold_limit;
    end
  end

endmodule
