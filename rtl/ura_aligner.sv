// Block aligner: parses each flow's MAC frames and packs them into beats
//
// The parse stage finds at most one cut in a word (a frame end, the end of the
// clear part or the pointer) and hands the bytes on both sides of it to the
// byte rotator. The merge stage adds them to the partial block and passes
// complete clear beats and cipher blocks to the key-sequence stage. The flow
// being parsed lives in registers, and a segment of another flow is swapped in
// from the save buffer, or from its state row and the residual memory, which we
// read ahead on seg_start_valid.
module ura_aligner
  import ura_pkg::*;
#(
  localparam int NEXT_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // words from the reader
  input  logic                   rdw_valid,
  output logic                   al_ready,
  input  logic                   rdw_kind,
  input  logic [FLOW_W-1:0]      rdw_flow,
  input  logic [31:0]            rdw_data,
  input  logic [2:0]             rdw_bytes,
  input  logic                   rdw_first,
  input  logic                   rdw_last,
  input  logic                   rdw_pfv,
  input  logic [5:0]             rdw_pointer,
  input  logic                   rdw_disc,
  input  logic                   seg_start_valid,
  input  logic [FLOW_W-1:0]      seg_start_flow,

  // core copies of the flow configuration
  input  logic [FLOWS-1:0][13:0] flow_said,
  input  logic [FLOWS-1:0]       flow_aes,

  // beats to the key-sequence stage
  output logic                   beat_valid,
  output logic                   beat_send,
  output logic [FLOW_W-1:0]      beat_flow,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_abort,
  output logic                   beat_clear,
  output logic [4:0]             beat_bytes,
  output logic [127:0]           beat_data,
  output logic                   beat_encrypted,
  output logic [3:0]             beat_keyseq,
  output logic                   beat_key_reset,
  input  logic [1:0]             beat_free,

  // flush handled
  output logic                   flush_done,
  output logic [FLOW_W-1:0]      flush_done_flow,

  // counter increments and interrupt events
  output logic                   count_pointer_error,
  output logic                   count_said_mismatch,
  output logic                   count_frames_aborted,
  output logic [2:0]             count_hunt_bytes,
  output logic                   irq_error,
  output logic                   irq_abort
);

  // Frame state of one flow. Until LEN is complete, frame_left[7:0] holds its
  // high byte, and until E is seen, clear_left[7:0] holds MAC_PARM. The word
  // that completes LEN stores it raw (length_raw) and the next word turns it
  // into bytes left, which keeps an adder out of the capture path.
  typedef struct packed {
    logic        hunting;
    logic [3:0]  position;
    logic [16:0] frame_left;
    logic        length_raw;
    logic [8:0]  clear_left;
    logic        bpi;
    logic        encrypted;
    logic        said_high_match;
    logic        discard;
    logic        started;
    logic [3:0]  keyseq;
    logic [3:0]  fill;
  } frame_t;

  localparam int FRAME_W = $bits(frame_t);
  localparam frame_t FRAME_HUNT = '{hunting: 1'b1, bpi: 1'b1, default: '0};
  localparam frame_t FRAME_START = '{bpi: 1'b1, default: '0};

  // working context modes
  localparam logic [1:0] MODE_FREE = 2'd0;
  localparam logic [1:0] MODE_ASSIGNED = 2'd1;
  localparam logic [1:0] MODE_BUSY = 2'd2;

  // hold register
  logic                   hold_valid;
  logic                   hold_kind;
  logic [FLOW_W-1:0]      hold_flow;
  logic [31:0]            hold_data;
  logic [2:0]             hold_bytes;
  logic [1:0]             hold_start;
  logic                   hold_first;
  logic                   hold_last;
  logic                   hold_pfv;
  logic [5:0]             hold_pointer;
  logic                   hold_disc;

  // item at the parse stage
  logic                   item_valid;
  logic                   item_kind;
  logic [FLOW_W-1:0]      item_flow;
  logic [31:0]            item_data;
  logic [2:0]             item_bytes;
  logic [1:0]             item_start;
  logic                   item_first;
  logic                   item_last;
  logic                   item_pfv;
  logic [5:0]             item_pointer;
  logic                   item_disc;
  logic                   item_flush;

  // working context
  frame_t                 work;
  logic                   work_valid;
  logic [FLOW_W-1:0]      work_flow;
  logic [3:0]             work_base;
  logic [13:0]            work_said;
  logic                   work_aes;
  logic [1:0]             work_mode;

  // parse state
  logic                   incoming;
  frame_t                 active;
  logic [FLOW_W-1:0]      active_flow;
  logic [3:0]             active_base;
  logic [13:0]            active_said;
  logic                   active_aes;

  // segment registers
  logic                   pointer_pending;
  logic [5:0]             pointer_offset;
  logic [5:0]             word_offset;

  // flow rows
  logic [FLOWS-1:0][FRAME_W-1:0] rows;
  frame_t [FLOWS-1:0]     row_frames;
  logic                   row_write;
  logic [FLOW_W-1:0]      row_write_flow;
  frame_t                 row_write_data;

  // next segments
  logic [NEXT_DEPTH-1:0][FLOW_W-1:0] next_flow;
  logic [3:0]             next_count;
  logic                   head_valid;
  logic [FLOW_W-1:0]      head_flow;
  logic                   next_push;
  logic [FLOW_W-1:0]      next_push_flow;
  logic                   next_pop;
  logic                   fallback;
  logic                   desync;

  // save buffer
  logic [1:0]             saved_match;
  logic [1:0]             saved_pending;
  logic [1:0]             saved_ready;
  logic [1:0][FLOW_W-1:0] saved_flow;
  frame_t [1:0]           saved_state;
  logic [1:0][3:0]        saved_base;
  logic [1:0][2:0]        saved_word;
  logic [1:0][127:0]      saved_block;
  logic                   saved_newest;
  logic                   victim;
  logic                   victim_ok;
  logic                   drain_entry;
  logic                   drain;
  logic [1:0]             drain_index;
  logic [3:0]             drain_mask;
  logic [4:0]             drain_next_byte;

  // restore engine and residual memory
  logic                   restore_valid;
  logic [FLOW_W-1:0]      restore_flow;
  logic                   restore_from_saved;
  logic                   restore_saved_index;
  frame_t                 restore_state;
  logic [13:0]            restore_said;
  logic                   restore_aes;
  logic [2:0]             restore_started;
  logic [2:0]             restore_needed;
  logic [3:0][31:0]       restore_word;
  logic                   restore_ready;
  logic                   restore_more;
  logic                   restore_start;
  logic                   desired_valid;
  logic [FLOW_W-1:0]      desired_flow;
  logic [1:0]             desired_saved;
  logic                   read_enable;
  logic [FLOW_W-1:0]      read_flow;
  logic [1:0]             read_index_now;
  logic                   read_pending;
  logic                   read_late;
  logic                   late_valid;
  logic [2:0]             late_index;
  logic [2:0]             late_needed;
  logic [3:0]             late_fill;
  logic                   late_busy;
  logic                   late_after_swap;
  logic [1:0]             read_index;
  logic [31:0]            read_data;
  logic                   write_enable;
  logic [7:0]             write_address;
  logic [3:0]             write_mask;
  logic [31:0]            write_data;

  // swap control
  logic                   swap_null;
  logic                   swap_real;
  logic                   swap_step;
  logic                   segment_done;
  logic                   continue_same;

  // flush
  logic                   flush_phase;
  logic                   flush_row_open;
  logic                   flush_row_discard;
  logic                   flush_row_started;
  logic                   flush_row_encrypted;
  logic [3:0]             flush_row_keyseq;
  logic                   flush_open;
  logic                   flush_discard;
  logic                   flush_started;
  logic                   flush_encrypted;
  logic [3:0]             flush_keyseq;
  logic                   flush_apply;
  logic                   flush_aborted;
  logic                   flush_abort_beat;
  logic                   flush_work;

  // stage control
  logic                   room;
  logic                   data_ready;
  logic                   step;
  logic                   start_cycle;
  logic                   item_done;

  // parse stage
  logic [7:0]             word_byte [4];
  logic [2:0]             start_offset;
  logic [2:0]             span;
  logic                   pending_in;
  logic [5:0]             pointer;
  logic [5:0]             word_base;
  logic                   start_match;
  logic                   pointer_later;
  logic                   pending;
  logic                   hunt;
  logic                   pointer_here;
  logic [2:0]             pointer_at;
  logic [15:0]            length_now;
  logic                   end_valid;
  logic [2:0]             end_at;
  logic [2:0]             end_len;
  logic                   clear_valid;
  logic [2:0]             clear_at;
  logic                   pointer_first;
  logic                   end_first;
  logic                   clear_first;
  logic                   hunt_start;
  logic                   frame_event;
  logic [2:0]             cut;
  logic                   cipher_now;
  logic [4:0]             beat_size;
  logic                   keep;
  logic [2:0]             before_cut;
  logic [4:0]             total_all;
  logic                   wrap_split;
  logic [2:0]             split_at;
  logic                   match_at_end;
  logic [6:0]             pointer_step;
  logic                   pointer_at_length;
  logic                   end_stop;
  logic                   clear_stop;
  logic                   new_frame;
  logic                   cipher_rest;
  logic [2:0]             finish;
  logic [2:0]             word_left;
  logic [2:0]             header_stop;
  logic [4:0]             position_all;
  logic [16:0]            length_offset;
  logic [4:0]             raw_left;
  logic [16:0]            frame_left_all;
  logic [8:0]             clear_left_all;
  logic [4:0]             split_len;
  logic                   wrap_end;
  logic                   wrap_clear;
  logic                   wrap_pointer;
  logic [2:0]             fresh_cut;
  frame_t [3:0]           fresh_option;
  logic [2:0]             after_cut;
  logic                   got_control;
  logic                   got_mac_parm;
  logic                   got_length_high;
  logic                   got_length_low;
  logic                   got_element;
  logic                   got_keyseq;
  logic                   got_said_high;
  logic                   got_said_low;
  logic                   extended_header;
  logic [7:0]             mac_parm_byte;
  logic [7:0]             length_high_byte;
  logic [7:0]             length_low_byte;
  logic [3:0]             element_type;
  logic [3:0]             keyseq_field;
  logic                   encrypt_bit;
  logic [5:0]             said_high;
  logic [7:0]             said_low_byte;
  logic [7:0]             mac_parm;
  logic [15:0]            length;
  logic                   bpi_now;
  logic                   encrypted_now;
  logic                   said_high_now;
  logic                   discard_now;
  logic [3:0]             keyseq_now;
  logic [16:0]            frame_left_now;
  logic [8:0]             clear_left_now;
  frame_t                 advanced;
  frame_t                 fresh;
  frame_t                 parsed;
  logic [3:0]             base_next;
  logic                   pending_next;
  logic                   emit_full;
  logic                   emit_flush;
  logic                   emit_data;
  logic                   emit_abort;
  logic [4:0]             emit_bytes;
  logic                   pointer_missed;
  logic                   pointer_error;
  logic                   aborted;
  logic [2:0]             hunt_bytes;
  logic [2:0]             block_bytes;
  logic [3:0]             rotation;
  logic [127:0]           rotated;
  logic                   disc_aborted;
  logic                   disc_abort_beat;

  // merge stage
  logic                   merge_data;
  logic [127:0]           merge_rotated;
  logic [31:0]            merge_word;
  logic [3:0]             merge_fill;
  logic                   merge_half;
  logic [2:0]             merge_block_bytes;
  logic [1:0]             merge_after_start;
  logic [2:0]             merge_after_len;
  logic                   merge_emit_data;
  logic [4:0]             merge_emit_bytes;
  logic                   merge_beat;
  logic                   merge_send;
  logic [FLOW_W-1:0]      merge_flow;
  logic                   merge_first;
  logic                   merge_last;
  logic                   merge_abort;
  logic                   merge_clear;
  logic                   merge_encrypted;
  logic [3:0]             merge_keyseq;
  logic                   merge_key_reset;
  logic                   merge_save;
  logic                   merge_save_entry;
  logic                   merge_load;
  logic                   merge_load_saved;
  logic                   merge_load_entry;
  logic [127:0]           block;
  logic [127:0]           block_now;
  logic [127:0]           block_after;
  logic [127:0]           block_load;
  logic [127:0]           block_late;
  logic                   late_arrival;
  logic [127:0]           merged_beat;

  // item at the parse stage: the held word first, else the reader's word

  assign item_valid = hold_valid || rdw_valid;
  assign item_kind = hold_valid ? hold_kind : rdw_kind;
  assign item_flow = hold_valid ? hold_flow : rdw_flow;
  assign item_data = hold_valid ? hold_data : rdw_data;
  assign item_bytes = hold_valid ? hold_bytes : rdw_bytes;
  assign item_start = hold_valid ? hold_start : 2'd0;
  assign item_first = hold_valid ? hold_first : rdw_first;
  assign item_last = hold_valid ? hold_last : rdw_last;
  assign item_pfv = hold_valid ? hold_pfv : rdw_pfv;
  assign item_pointer = hold_valid ? hold_pointer : rdw_pointer;
  assign item_disc = hold_valid ? hold_disc : rdw_disc;
  assign item_flush = item_valid && item_kind;
  assign al_ready = !hold_valid;

  // stage control

  // Room is judged on the registered free count less the beat that the merge
  // stage pushes now, so a word may go ahead whether or not it ends a beat.
  assign room = beat_free > {1'b0, merge_beat};
  assign data_ready = item_first ? ((work_mode == MODE_ASSIGNED && work_flow == item_flow) || swap_step) : (work_mode == MODE_BUSY);
  assign step = item_valid && !item_kind && data_ready && room && !late_busy;
  assign start_cycle = step && item_first && item_disc;
  assign item_done = (step && !start_cycle && finish == item_bytes) || flush_apply;
  assign segment_done = step && !start_cycle && item_last && finish == item_bytes;
  assign desync = item_valid && !item_kind && item_first && work_mode == MODE_ASSIGNED && work_flow != item_flow;

  // A first word of another flow than the one assigned would leave the next
  // segments queue out of step. The reader's order rules it out, so every
  // bench run fails here if it ever happens.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!desync);
    end
  end

  assign fallback = item_valid && !item_kind && item_first && work_mode == MODE_FREE && next_count == 4'd0 && !seg_start_valid;

  // flow rows

  ura_flow_rows #(
    .ROWS        (FLOWS),
    .WIDTH       (FRAME_W),
    .RESET_VALUE (FRAME_HUNT)
  ) u_rows (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (row_write),
    .write_row    (row_write_flow),
    .write_data   (row_write_data),
    .rows         (rows)
  );

  assign row_frames = rows;
  assign row_write = (swap_real && work_valid) || flush_apply;
  assign row_write_flow = flush_apply ? item_flow : work_flow;
  assign row_write_data = flush_apply ? FRAME_HUNT : work;

  // next segments, in the order of seg_start_valid

  assign head_valid = next_count != 4'd0;
  assign head_flow = next_flow[0];
  assign next_pop = swap_real || swap_null || continue_same;
  assign next_push = (seg_start_valid || fallback) && (next_count != 4'(NEXT_DEPTH) || next_pop);
  assign next_push_flow = seg_start_valid ? seg_start_flow : item_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count <= '0;
    end else if (desync) begin
      next_count <= 4'(seg_start_valid);
    end else begin
      next_count <= next_count + 4'(next_push) - 4'(next_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desync) begin
      next_flow[0] <= seg_start_flow;
    end else begin
      for (int entry = 0; entry < NEXT_DEPTH; entry++) begin
        if (next_pop && entry < NEXT_DEPTH - 1) begin
          next_flow[entry] <= next_flow[entry+1];
        end
        if (next_push && 4'(entry) == next_count - 4'(next_pop)) begin
          next_flow[entry] <= next_push_flow;
        end
      end
    end
  end

  // restore engine: state row and residual words of the next flow

  assign desired_valid = head_valid || seg_start_valid;
  assign desired_flow = head_valid ? head_flow : seg_start_flow;

  for (genvar entry = 0; entry < 2; entry++) begin : g_desired
    assign desired_saved[entry] = saved_match[entry] && saved_flow[entry] == desired_flow;
  end

  assign restore_start = desired_valid && (!work_valid || desired_flow != work_flow) && !(restore_valid && restore_flow == desired_flow) && !swap_real && !item_flush && !late_valid;
  assign restore_needed = 3'((5'(restore_state.fill) + 5'd3) >> 2);
  assign restore_more = restore_valid && !restore_from_saved && restore_started < restore_needed;
  assign restore_ready = restore_valid;

  // Residual words still to be read when the flow is swapped in are read after
  // the swap and merged into the block as they arrive. A word of the segment
  // waits only while more than one such read is still to be started, so the
  // last one arrives by the time that word reaches the merge stage.
  assign late_after_swap = !restore_from_saved && restore_started + 3'(restore_more) < restore_needed;
  assign late_busy = late_valid && late_index + 3'd1 < late_needed;

  always_comb begin
    if (late_valid) begin
      read_enable = 1'b1;
      read_index_now = late_index[1:0];
      read_flow = work_flow;
    end else if (restore_start) begin
      read_enable = desired_saved == 2'b00;
      read_index_now = 2'd0;
      read_flow = desired_flow;
    end else begin
      read_enable = restore_more;
      read_index_now = restore_started[1:0];
      read_flow = restore_flow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_index <= '0;
      late_needed <= '0;
      late_fill <= '0;
    end else if (swap_real) begin
      late_valid <= late_after_swap;
      late_index <= restore_started + 3'(restore_more);
      late_needed <= restore_needed;
      late_fill <= restore_state.fill;
    end else if (late_valid) begin
      late_index <= late_index + 3'd1;
      late_valid <= late_index + 3'd1 < late_needed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      restore_flow <= '0;
      restore_from_saved <= 1'b0;
      restore_saved_index <= 1'b0;
      restore_started <= '0;
      read_pending <= 1'b0;
      read_index <= '0;
      read_late <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_index <= read_index_now;
      read_late <= late_valid;
      if (restore_start) begin
        restore_valid <= 1'b1;
        restore_flow <= desired_flow;
        restore_from_saved <= desired_saved != 2'b00;
        restore_saved_index <= desired_saved == 2'b11 ? saved_newest : desired_saved[1];
        restore_started <= desired_saved == 2'b00 ? 3'd1 : 3'd0;
      end else if (restore_more) begin
        restore_started <= restore_started + 3'd1;
      end
      if (swap_real || (flush_apply && restore_flow == item_flow)) begin
        restore_valid <= 1'b0;
      end
    end
  end

  frame_t      desired_row;
  logic [13:0] desired_said;
  logic        desired_aes;

  assign desired_row = flow_known(desired_flow) ? row_frames[desired_flow] : '0;
  assign desired_said = flow_known(desired_flow) ? flow_said[desired_flow] : '0;
  assign desired_aes = flow_known(desired_flow) && flow_aes[desired_flow];

  always_ff @(posedge clk) begin
    if (restore_start) begin
      restore_state <= desired_saved != 2'b00 ? saved_state[desired_saved == 2'b11 ? saved_newest : desired_saved[1]] : desired_row;
      restore_said <= desired_said;
      restore_aes <= desired_aes;
    end
    if (read_pending) begin
      restore_word[read_index] <= read_data;
    end
  end

  ura_sram_256x32 u_residual (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  ({read_flow, read_index_now}),
    .read_data     (read_data)
  );

  // save buffer: the last two saved contexts, drained into the residual memory

  // The new save takes the older entry if its writes are done, else the newer.
  assign victim = !saved_pending[!saved_newest] ? !saved_newest : saved_newest;
  assign victim_ok = !work_valid || !saved_pending[victim];

  // Writes of the older entry go first, so that two saves of one flow land in order.
  assign drain_entry = saved_pending[!saved_newest] ? !saved_newest : saved_newest;
  assign drain = saved_pending[drain_entry] && saved_ready[drain_entry];
  assign drain_index = saved_word[drain_entry][1:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] position;
      position = {1'b0, drain_index, 2'(lane)};
      drain_mask[3-lane] = position >= 5'(saved_base[drain_entry]) && position < 5'(saved_state[drain_entry].fill);
    end
  end

  assign drain_next_byte = {drain_index, 2'b00} + 5'd4;
  assign write_enable = drain;
  assign write_address = {saved_flow[drain_entry], drain_index};
  assign write_mask = drain_mask;
  assign write_data = saved_block[drain_entry][127-32*drain_index -: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_match <= '0;
      saved_pending <= '0;
      saved_ready <= '0;
      saved_newest <= 1'b0;
    end else begin
      if (drain) begin
        saved_pending[drain_entry] <= drain_next_byte < 5'(saved_state[drain_entry].fill);
      end
      if (merge_save) begin
        saved_ready[merge_save_entry] <= 1'b1;
      end
      if (swap_real && work_valid) begin
        saved_match[victim] <= 1'b1;
        saved_pending[victim] <= work.fill > work_base;
        saved_ready[victim] <= 1'b0;
        saved_newest <= victim;
      end
      if (flush_apply) begin
        for (int entry = 0; entry < 2; entry++) begin
          if (saved_flow[entry] == item_flow) begin
            saved_match[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      saved_word[drain_entry] <= saved_word[drain_entry] + 3'd1;
    end
    if (swap_real && work_valid) begin
      saved_flow[victim] <= work_flow;
      saved_state[victim] <= work;
      saved_base[victim] <= work_base;
      saved_word[victim] <= {1'b0, work_base[3:2]};
    end
    if (merge_save) begin
      saved_block[merge_save_entry] <= block;
    end
  end

  // context swap, only while no segment is open

  assign swap_null = work_mode == MODE_FREE && head_valid && work_valid && head_flow == work_flow && !item_flush;
  assign swap_real = work_mode == MODE_FREE && head_valid && !(work_valid && head_flow == work_flow) && restore_ready && restore_flow == head_flow && victim_ok && !item_flush && !late_valid && !read_late;

  // The first word of the incoming flow is parsed in the swap cycle when every
  // residual read has been started, so a change of flow costs no cycle. A
  // segment of the same flow is taken on at its predecessor's last word.
  assign swap_step = swap_real && !late_after_swap && item_first && item_flow == head_flow;
  assign continue_same = segment_done && !swap_real && head_valid && head_flow == work_flow;

  // parse state, that of the incoming flow while no segment is open
  assign incoming = work_mode == MODE_FREE;
  assign active = incoming ? restore_state : work;
  assign active_flow = incoming ? restore_flow : work_flow;
  assign active_base = incoming ? restore_state.fill : work_base;
  assign active_said = incoming ? restore_said : work_said;
  assign active_aes = incoming ? restore_aes : work_aes;

  // flush token: read the flow's row, then abort its frame and clear it

  assign flush_work = work_valid && work_flow == item_flow;
  assign flush_open = flush_work ? !work.hunting && work.position != 4'd0 : flush_row_open;
  assign flush_discard = flush_work ? work.discard : flush_row_discard;
  assign flush_started = flush_work ? work.started : flush_row_started;
  assign flush_encrypted = flush_work ? work.encrypted : flush_row_encrypted;
  assign flush_keyseq = flush_work ? work.keyseq : flush_row_keyseq;
  assign flush_apply = item_flush && flush_phase && room;
  assign flush_aborted = flush_open && !flush_discard;
  assign flush_abort_beat = flush_aborted && flush_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_phase <= 1'b0;
    end else if (flush_apply) begin
      flush_phase <= 1'b0;
    end else if (item_flush) begin
      flush_phase <= 1'b1;
    end
  end

  frame_t flush_row;

  assign flush_row = flow_known(item_flow) ? row_frames[item_flow] : '0;

  always_ff @(posedge clk) begin
    if (item_flush && !flush_phase) begin
      flush_row_open <= !flush_row.hunting && flush_row.position != 4'd0;
      flush_row_discard <= flush_row.discard;
      flush_row_started <= flush_row.started;
      flush_row_encrypted <= flush_row.encrypted;
      flush_row_keyseq <= flush_row.keyseq;
    end
  end

  // parse stage

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      word_byte[lane] = item_data[31-8*lane -: 8];
    end
    start_offset = {1'b0, item_start};
    span = item_bytes - start_offset;

    // segment information, from the word itself on the first word
    if (item_first) begin
      pending_in = item_pfv;
      pointer = item_pointer;
      word_base = '0;
    end else begin
      pending_in = pointer_pending;
      pointer = pointer_offset;
      word_base = word_offset;
    end
    pending = pending_in;
    hunt = active.hunting;

    // A segment still arriving gives its length only with its last word, so
    // the pointer stays pending until the word that holds its byte. One that
    // is still pending after the last word lay past the segment's end.
    pointer_at = {1'b0, pointer[1:0]};
    pointer_step = 7'(pointer) - 7'(word_base);
    pointer_at_length = item_last && 7'(pointer) == 7'(word_base) + 7'(item_bytes);
    pointer_here = pending && pointer[5:2] == word_base[5:2] && pointer_at >= start_offset && pointer_at < item_bytes;
    start_match = !hunt && active.position == 4'd0 && pointer_here && pointer_at == start_offset;
    pointer_later = !hunt && pointer_here && (active.position != 4'd0 || pointer_at != start_offset);

    // Frame end. A frame of LEN 0 or 1 can end in the word that completes LEN,
    // so we take LEN from the word itself at positions 2 and 3.
    end_valid = 1'b0;
    end_len = 3'd4;
    length_now = {active.frame_left[7:0], word_byte[item_start]};
    raw_left = 5'(active.frame_left[3:0]) + 5'd6 - 5'(active.position);
    if (!hunt) begin
      if (active.position >= 4'd4 && active.length_raw) begin
        end_valid = active.frame_left[16:4] == 13'd0 && raw_left <= 5'(span);
        end_len = raw_left[2:0];
      end else if (active.position >= 4'd4) begin
        end_valid = active.frame_left <= 17'(span);
        end_len = active.frame_left[2:0];
      end else if (active.position == 4'd3) begin
        end_valid = span >= 3'd3 && length_now <= 16'(span - 3'd3);
        end_len = 3'd3 + length_now[2:0];
      end else if (active.position == 4'd2) begin
        end_valid = item_start == 2'd0 && item_bytes == 3'd4 && word_byte[0] == 8'd0 && word_byte[1] == 8'd0;
        end_len = 3'd4;
      end
    end
    end_at = start_offset + end_len;

    // end of the clear part
    clear_valid = !hunt && active.encrypted && !active.discard && active.clear_left != 9'd0 && active.clear_left <= 9'(span);
    clear_at = start_offset + active.clear_left[2:0];

    // first cut
    pointer_first = pointer_later && (!end_valid || pointer_at < end_at) && (!clear_valid || pointer_at < clear_at);
    end_first = end_valid && !pointer_first && (!clear_valid || end_at <= clear_at);
    clear_first = clear_valid && !pointer_first && !end_first;
    hunt_start = hunt && pointer_here;
    frame_event = pointer_first || end_first || clear_first;
    if (hunt_start || pointer_first) begin
      cut = pointer_at;
    end else if (end_first) begin
      cut = end_at;
    end else if (clear_first) begin
      cut = clear_at;
    end else begin
      cut = item_bytes;
    end

    // bytes before the cut and the beat they go to
    cipher_now = active.encrypted && active.clear_left == 9'd0;
    beat_size = (cipher_now && !active_aes) ? 5'd8 : 5'd16;
    keep = !hunt && !active.discard;
    before_cut = cut - start_offset;

    // A beat that fills up before a cut is sent alone and the rest of the word
    // waits a cycle, so that no cycle sends two beats. Each kind of cut is
    // judged on its own distance, mostly from registers, to keep this shallow.
    split_len = beat_size - 5'(active.fill);
    wrap_end = 5'(active.fill) + 5'(end_len) > beat_size;
    wrap_clear = 5'(active.fill) + 5'(active.clear_left[2:0]) > beat_size;
    wrap_pointer = 5'(active.fill) + 5'(pointer_at - start_offset) >= beat_size;
    wrap_split = keep && ((end_first && wrap_end) || (clear_first && wrap_clear) || (pointer_first && wrap_pointer));
    split_at = start_offset + 3'(split_len);

    // Bytes after the cut. A frame that ends short of the pointer is followed
    // by a frame of the parser's own, which the pointer aborts when it is
    // reached. If the pointer lies in the same word, that frame starts in the
    // next cycle, because a word has only one cut. A pointer to the byte after
    // a frame that ends on the segment's last byte lies past the segment, so it
    // stays pending and is counted as missed. Both compares are set up from
    // the word's fields, ahead of the frame end, which comes late.
    match_at_end = pending && pointer_step == 7'(end_at) && !pointer_at_length;
    end_stop = end_first && pointer_here && pointer_at != end_at;
    clear_stop = clear_first && ((end_valid && end_at > clear_at) || (pointer_here && pointer_at >= clear_at));
    new_frame = !wrap_split && (hunt_start || pointer_first || (end_first && !end_stop));
    cipher_rest = !wrap_split && clear_first && !clear_stop;
    after_cut = item_bytes - cut;
    if (wrap_split) begin
      finish = split_at;
    end else if (end_stop || clear_stop) begin
      finish = cut;
    end else begin
      finish = item_bytes;
    end

    // Header fields are taken without waiting for the cut. Where the frame
    // ends or splits earlier in the word no header byte lies past that point
    // (a split needs a full beat, and bytes past a frame end cannot make a
    // BPI+ element), and a frame aborted at the pointer is dropped anyway, so
    // only the BPI+ bytes, which count SAID mismatches, stop at the pointer.
    word_left = item_bytes - start_offset;
    header_stop = pointer_here ? pointer_at : item_bytes;

    // header fields of the open frame
    got_control = 1'b0;
    got_mac_parm = 1'b0;
    got_length_high = 1'b0;
    got_length_low = 1'b0;
    got_element = 1'b0;
    got_keyseq = 1'b0;
    got_said_high = 1'b0;
    got_said_low = 1'b0;
    extended_header = 1'b0;
    mac_parm_byte = '0;
    length_high_byte = '0;
    length_low_byte = '0;
    element_type = '0;
    keyseq_field = '0;
    encrypt_bit = 1'b0;
    said_high = '0;
    said_low_byte = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] index;
      index = 5'(active.position) + 5'(lane) - 5'(item_start);
      if (!hunt && 3'(lane) >= start_offset && 3'(lane) < item_bytes && (index < 5'd6 || 3'(lane) < header_stop)) begin
        case (index)
          5'd0: begin
            got_control = 1'b1;
            extended_header = word_byte[lane][0];
          end
          5'd1: begin
            got_mac_parm = 1'b1;
            mac_parm_byte = word_byte[lane];
          end
          5'd2: begin
            got_length_high = 1'b1;
            length_high_byte = word_byte[lane];
          end
          5'd3: begin
            got_length_low = 1'b1;
            length_low_byte = word_byte[lane];
          end
          5'd6: begin
            got_element = 1'b1;
            element_type = word_byte[lane][7:4];
          end
          5'd7: begin
            got_keyseq = 1'b1;
            keyseq_field = word_byte[lane][7:4];
          end
          5'd8: begin
            got_said_high = 1'b1;
            encrypt_bit = word_byte[lane][7];
            said_high = word_byte[lane][5:0];
          end
          5'd9: begin
            got_said_low = 1'b1;
            said_low_byte = word_byte[lane];
          end
          default: begin
          end
        endcase
      end
    end

    // BPI+ element, key sequence and SAID check
    mac_parm = got_mac_parm ? mac_parm_byte : active.clear_left[7:0];
    length = {got_length_high ? length_high_byte : active.frame_left[7:0], length_low_byte};
    bpi_now = active.bpi && (!got_control || extended_header) && (!got_mac_parm || mac_parm_byte >= 8'd4) && (!got_length_low || {8'd0, mac_parm} <= length) && (!got_element || element_type == 4'h1);
    encrypted_now = got_said_high ? bpi_now && encrypt_bit : active.encrypted;
    said_high_now = got_said_high ? said_high == active_said[13:8] : active.said_high_match;
    discard_now = got_said_low && encrypted_now && !(said_high_now && said_low_byte == active_said[7:0]) && !active.discard;
    keyseq_now = got_keyseq ? keyseq_field : active.keyseq;

    // Counters of the open frame. The frame keeps the whole word unless it
    // splits or stops at its clear end, and we count both ways at once.
    position_all = 5'(active.position) + 5'(word_left);
    length_offset = 17'd6 - 17'(position_all);
    if (got_length_low) begin
      frame_left_all = 17'(length);
    end else if (active.position >= 4'd4 && active.length_raw) begin
      frame_left_all = 17'(active.frame_left[15:0]) + length_offset;
    end else if (active.position >= 4'd4) begin
      frame_left_all = active.frame_left - 17'(word_left);
    end else if (got_length_high) begin
      frame_left_all = 17'(length_high_byte);
    end else begin
      frame_left_all = active.frame_left;
    end
    if (got_said_high) begin
      clear_left_all = 9'd18 + 9'(mac_parm) - 9'(position_all);
    end else if (got_mac_parm) begin
      clear_left_all = 9'(mac_parm_byte);
    end else if (active.encrypted) begin
      clear_left_all = active.clear_left > 9'(word_left) ? active.clear_left - 9'(word_left) : 9'd0;
    end else begin
      clear_left_all = active.clear_left;
    end
    // a split word keeps size - fill bytes, and one stopped at its clear end
    // keeps clear_left bytes
    if (wrap_split) begin
      frame_left_now = active.frame_left - 17'(split_len);
    end else if (clear_stop) begin
      frame_left_now = active.frame_left - 17'(active.clear_left[2:0]);
    end else begin
      frame_left_now = frame_left_all;
    end
    // A beat that fills before the clear end leaves the rest of the clear
    // part to the next cycle, so the split is tested before the clear cut.
    if (wrap_split && active.encrypted && !cipher_now) begin
      clear_left_now = active.clear_left - 9'(split_len);
    end else if (clear_first) begin
      clear_left_now = 9'd0;
    end else begin
      clear_left_now = clear_left_all;
    end

    advanced = active;
    advanced.position = position_all > 5'd10 ? 4'd10 : position_all[3:0];
    advanced.frame_left = frame_left_now;
    advanced.length_raw = got_length_low;
    advanced.clear_left = clear_left_now;
    advanced.bpi = bpi_now;
    advanced.encrypted = encrypted_now;
    advanced.said_high_match = said_high_now;
    advanced.discard = active.discard || discard_now;
    advanced.keyseq = keyseq_now;

    // The frame that starts at the cut, built for each byte it can start at
    // and picked by the cut. A frame that starts at byte 0 of the word gets
    // its LEN from this word too.
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0]  bytes_after;
      logic        control_bit;
      logic [7:0]  parm;
      logic [7:0]  high;
      logic [7:0]  low;
      logic [15:0] size_field;
      bytes_after = item_bytes > 3'(lane) ? item_bytes - 3'(lane) : 3'd0;
      control_bit = word_byte[lane][0];
      parm = lane + 1 < 4 ? word_byte[(lane+1)%4] : 8'd0;
      high = lane + 2 < 4 ? word_byte[(lane+2)%4] : 8'd0;
      low = lane + 3 < 4 ? word_byte[(lane+3)%4] : 8'd0;
      size_field = {high, low};
      fresh_option[lane] = FRAME_START;
      fresh_option[lane].position = 4'(bytes_after);
      fresh_option[lane].fill = 4'(bytes_after);
      fresh_option[lane].frame_left = bytes_after >= 3'd4 ? 17'(size_field) : 17'(high);
      fresh_option[lane].length_raw = bytes_after >= 3'd4;
      fresh_option[lane].clear_left = 9'(parm);
      fresh_option[lane].bpi = (bytes_after < 3'd1 || control_bit) && (bytes_after < 3'd2 || parm >= 8'd4) && (bytes_after < 3'd4 || {8'd0, parm} <= size_field);
    end
    fresh_cut = (hunt_start || pointer_first) ? pointer_at : end_at;
    fresh = fresh_cut[2] ? FRAME_START : fresh_option[fresh_cut[1:0]];

    // beats
    total_all = 5'(active.fill) + 5'(word_left);
    emit_full = keep && !frame_event && total_all >= beat_size && !discard_now;
    emit_flush = keep && !wrap_split && (end_first || clear_first) && !discard_now;
    emit_data = emit_full || wrap_split || emit_flush;
    emit_abort = !wrap_split && pointer_first && active.started && !active.discard;
    if (!emit_flush) begin
      emit_bytes = beat_size;
    end else if (end_first) begin
      emit_bytes = 5'(active.fill) + 5'(end_len);
    end else begin
      emit_bytes = 5'(active.fill) + 5'(active.clear_left[2:0]);
    end

    // next state
    parsed = advanced;
    if (hunt && !hunt_start) begin
      parsed = FRAME_HUNT;
    end else if (wrap_split) begin
      parsed.fill = '0;
      parsed.started = 1'b1;
    end else if (new_frame) begin
      parsed = fresh;
    end else if (end_first) begin
      parsed = FRAME_START;
    end else if (clear_first) begin
      parsed.fill = cipher_rest ? 4'(after_cut) : 4'd0;
      parsed.started = active.started || emit_flush;
    end else if (!keep || discard_now) begin
      parsed.fill = '0;
    end else begin
      parsed.fill = total_all >= beat_size ? 4'(total_all - beat_size) : 4'(total_all);
      parsed.started = active.started || emit_full;
    end

    // Bytes below base are already in the residual memory or about to be.
    base_next = (keep && !frame_event && !emit_full && !discard_now) ? active_base : 4'd0;

    if (!wrap_split && (hunt_start || start_match || pointer_first || (end_first && match_at_end))) begin
      pending_next = 1'b0;
    end else begin
      pending_next = pending;
    end

    // events
    pointer_missed = item_last && finish == item_bytes && pending_next;
    pointer_error = (!wrap_split && pointer_first) || pointer_missed;
    aborted = !wrap_split && pointer_first && !active.discard && !discard_now;
    if (hunt) begin
      hunt_bytes = hunt_start ? pointer_at - start_offset : item_bytes - start_offset;
    end else begin
      hunt_bytes = '0;
    end

    // bytes that the merge stage places from the rotated word
    if (!keep || (pointer_first && !wrap_split)) begin
      block_bytes = '0;
    end else if (wrap_split) begin
      block_bytes = split_at - start_offset;
    end else if (frame_event) begin
      block_bytes = before_cut;
    end else begin
      block_bytes = item_bytes - start_offset;
    end

    rotation = active.fill - 4'(item_start);
    if (beat_size == 5'd8) begin
      rotation[3] = 1'b0;
    end

    // discontinuity: abort the open frame and hunt
    disc_aborted = !active.hunting && active.position != 4'd0 && !active.discard;
    disc_abort_beat = disc_aborted && active.started;
  end

  ura_byte_rotator u_rotator (
    .word     (item_data),
    .rotation (rotation),
    .half     (beat_size == 5'd8),
    .beat     (rotated)
  );

  // working context, segment registers and hold register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= FRAME_HUNT;
      work_valid <= 1'b0;
      work_flow <= '0;
      work_base <= '0;
      work_said <= '0;
      work_aes <= 1'b0;
      work_mode <= MODE_FREE;
      pointer_pending <= 1'b0;
      pointer_offset <= '0;
      word_offset <= '0;
    end else begin
      if (swap_real) begin
        work_valid <= 1'b1;
        work_flow <= restore_flow;
        work_said <= restore_said;
        work_aes <= restore_aes;
      end
      if (swap_real && !step) begin
        work <= restore_state;
        work_base <= restore_state.fill;
        work_mode <= MODE_ASSIGNED;
      end else if (swap_null) begin
        work_mode <= MODE_ASSIGNED;
      end else if (desync) begin
        work_mode <= MODE_FREE;
      end else if (flush_apply && flush_work) begin
        work_valid <= 1'b0;
      end else if (start_cycle) begin
        work <= FRAME_HUNT;
        work_base <= '0;
        work_mode <= MODE_BUSY;
        pointer_pending <= pending_in;
        pointer_offset <= pointer;
        word_offset <= '0;
      end else if (step) begin
        work <= parsed;
        work_base <= base_next;
        pointer_pending <= pending_next;
        pointer_offset <= pointer;
        word_offset <= finish == item_bytes ? word_base + 6'd4 : word_base;
        if (continue_same) begin
          work_mode <= MODE_ASSIGNED;
        end else if (segment_done) begin
          work_mode <= MODE_FREE;
        end else begin
          work_mode <= MODE_BUSY;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= item_valid && !item_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_kind <= rdw_kind;
      hold_flow <= rdw_flow;
      hold_data <= rdw_data;
      hold_bytes <= rdw_bytes;
      hold_last <= rdw_last;
      hold_pfv <= rdw_pfv;
      hold_pointer <= rdw_pointer;
    end
    if (step) begin
      hold_start <= start_cycle ? 2'd0 : finish[1:0];
      hold_first <= 1'b0;
      hold_disc <= 1'b0;
    end else if (!hold_valid) begin
      hold_start <= 2'd0;
      hold_first <= rdw_first;
      hold_disc <= rdw_disc;
    end
  end

  // merge stage operation

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= 1'b0;
      merge_emit_data <= 1'b0;
      merge_beat <= 1'b0;
      merge_save <= 1'b0;
      merge_load <= 1'b0;
    end else begin
      merge_data <= step && !start_cycle;
      merge_emit_data <= step && !start_cycle && emit_data;
      merge_beat <= (step && !start_cycle && (emit_data || emit_abort)) || (start_cycle && disc_abort_beat) || flush_apply;
      merge_save <= swap_real && work_valid;
      merge_load <= swap_real;
    end
  end

  always_ff @(posedge clk) begin
    merge_rotated <= rotated;
    merge_word <= item_data;
    merge_fill <= active.fill;
    merge_half <= beat_size == 5'd8;
    merge_block_bytes <= block_bytes;
    merge_after_start <= cut[1:0];
    merge_after_len <= (new_frame || cipher_rest) ? after_cut : 3'd0;
    merge_emit_bytes <= emit_bytes;
    merge_save_entry <= victim;
    merge_load_saved <= restore_from_saved;
    merge_load_entry <= restore_saved_index;
    if (flush_apply) begin
      merge_send <= flush_abort_beat;
      merge_flow <= item_flow;
      merge_first <= 1'b0;
      merge_last <= 1'b1;
      merge_abort <= 1'b1;
      merge_clear <= 1'b1;
      merge_encrypted <= flush_encrypted;
      merge_keyseq <= flush_keyseq;
      merge_key_reset <= 1'b1;
    end else if (start_cycle || (step && !emit_data)) begin
      merge_send <= 1'b1;
      merge_flow <= active_flow;
      merge_first <= 1'b0;
      merge_last <= 1'b1;
      merge_abort <= 1'b1;
      merge_clear <= 1'b1;
      merge_encrypted <= active.encrypted;
      merge_keyseq <= active.keyseq;
      merge_key_reset <= 1'b0;
    end else begin
      merge_send <= 1'b1;
      merge_flow <= active_flow;
      merge_first <= !active.started;
      merge_last <= emit_flush && end_first;
      merge_abort <= 1'b0;
      merge_clear <= !cipher_now;
      merge_encrypted <= encrypted_now;
      merge_keyseq <= keyseq_now;
      merge_key_reset <= 1'b0;
    end
  end

  // merge stage: partial block plus the rotated bytes

  always_comb begin
    logic [4:0] size;
    logic [4:0] filled;
    logic [4:0] wrapped;
    size = merge_half ? 5'd8 : 5'd16;
    filled = 5'(merge_fill) + 5'(merge_block_bytes);
    wrapped = filled > size ? filled - size : 5'd0;

    // residual of the flow swapped in
    if (merge_load_saved) begin
      block_load = saved_block[merge_load_entry];
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (read_pending && read_index == 2'(index)) begin
          block_load[127-32*index -: 32] = read_data;
        end else begin
          block_load[127-32*index -: 32] = restore_word[index];
        end
      end
    end

    // A first word parsed in its swap cycle merges with the residual as it loads.
    block_now = merge_load ? block_load : block;

    for (int position = 0; position < 16; position++) begin
      logic [7:0] old_byte;
      logic [7:0] new_byte;
      logic [7:0] rest_byte;
      logic [1:0] rest_lane;
      logic       late_hit;
      late_hit = late_arrival && 2'(position >> 2) == read_index && 4'(position) < late_fill;
      old_byte = late_hit ? read_data[31-8*(position%4) -: 8] : block_now[127-8*position -: 8];
      block_late[127-8*position -: 8] = old_byte;
      new_byte = merge_rotated[127-8*position -: 8];
      rest_lane = merge_after_start + 2'(position);
      rest_byte = merge_word[31-8*rest_lane -: 8];

      // beat out
      if (merge_emit_data && 5'(position) < merge_emit_bytes) begin
        merged_beat[127-8*position -: 8] = 4'(position) < merge_fill ? old_byte : new_byte;
      end else begin
        merged_beat[127-8*position -: 8] = 8'd0;
      end

      // block kept
      if (3'(position) < merge_after_len && position < 4) begin
        block_after[127-8*position -: 8] = rest_byte;
      end else if (merge_emit_data && 5'(position) < wrapped) begin
        block_after[127-8*position -: 8] = new_byte;
      end else if (!merge_emit_data && 4'(position) >= merge_fill && 5'(position) < filled) begin
        block_after[127-8*position -: 8] = new_byte;
      end else begin
        block_after[127-8*position -: 8] = old_byte;
      end
    end
  end

  assign late_arrival = read_pending && read_late;

  always_ff @(posedge clk) begin
    if (merge_data) begin
      block <= block_after;
    end else if (merge_load) begin
      block <= block_load;
    end else if (late_arrival) begin
      block <= block_late;
    end
  end

  assign beat_valid = merge_beat;
  assign beat_send = merge_send;
  assign beat_flow = merge_flow;
  assign beat_first = merge_first;
  assign beat_last = merge_last;
  assign beat_abort = merge_abort;
  assign beat_clear = merge_clear;
  assign beat_bytes = merge_abort ? 5'd0 : merge_emit_bytes;
  assign beat_data = merged_beat;
  assign beat_encrypted = merge_encrypted;
  assign beat_keyseq = merge_keyseq;
  assign beat_key_reset = merge_key_reset;

  // flush completion, counter increments and interrupt events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      flush_done_flow <= '0;
      count_pointer_error <= 1'b0;
      count_said_mismatch <= 1'b0;
      count_frames_aborted <= 1'b0;
      count_hunt_bytes <= '0;
      irq_error <= 1'b0;
      irq_abort <= 1'b0;
    end else begin
      flush_done <= flush_apply;
      flush_done_flow <= item_flow;
      if (start_cycle) begin
        count_pointer_error <= 1'b0;
        count_said_mismatch <= 1'b0;
        count_frames_aborted <= disc_aborted;
        count_hunt_bytes <= '0;
        irq_error <= 1'b0;
        irq_abort <= disc_aborted;
      end else if (step) begin
        count_pointer_error <= pointer_error;
        count_said_mismatch <= discard_now;
        count_frames_aborted <= aborted;
        count_hunt_bytes <= hunt_bytes;
        irq_error <= pointer_error || discard_now;
        irq_abort <= aborted;
      end else begin
        count_pointer_error <= 1'b0;
        count_said_mismatch <= 1'b0;
        count_frames_aborted <= flush_apply && flush_aborted;
        count_hunt_bytes <= '0;
        irq_error <= 1'b0;
        irq_abort <= flush_apply && flush_aborted;
      end
    end
  end

endmodule
