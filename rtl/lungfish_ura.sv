// Lungfish-URA: upstream segment reassembly and BPI+ block aligner
module lungfish_ura (
  // west: segment input
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_sop,
  input  logic         seg_eop,
  input  logic [31:0]  seg_data,
  input  logic [3:0]   seg_chan,
  input  logic [1:0]   seg_empty,

  // east: block output and credit return
  output logic         blk_valid,
  output logic         blk_first,
  output logic         blk_last,
  output logic         blk_abort,
  output logic         blk_clear,
  output logic [127:0] blk_data,
  output logic [5:0]   blk_flow,
  output logic [3:0]   blk_keyseq,
  output logic [4:0]   blk_bytes,
  input  logic         blk_credit,

  // south: APB register file and interrupt
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // south: scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import ura_pkg::*;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  ura_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ura_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );


  // west: intake
  logic              hdr0_valid;
  logic [FLOW_W-1:0] hdr0_flow;
  logic              hdr1_valid;
  logic [FLOW_W-1:0] hdr1_flow;
  logic [SEQ_W-1:0]  hdr1_seq;
  logic              hdr1_pfv;
  logic [5:0]        hdr1_pointer;
  logic              hdr1_discard;
  logic              dec_valid;
  logic              dec_accept;
  logic              dec_hold;
  logic              seq_room;
  logic              header_room;
  logic              hold_would_wait;
  logic [SLOT_W-1:0] free_slot;
  logic              free_slot_valid;
  logic              free_slot_spare;
  logic              alloc_pending;
  logic              alloc;
  logic [SLOT_W-1:0] alloc_slot;
  logic              bank_write;
  logic [SLOT_W-1:0] bank_write_slot;
  logic [3:0]        bank_write_word;
  logic [31:0]       bank_write_data;
  logic              seg_end_valid;
  logic [SLOT_W-1:0] seg_end_slot;
  logic [6:0]        seg_end_length;
  logic              seg_end_hold;
  logic              live_valid;
  logic [SLOT_W-1:0] live_slot;
  logic [4:0]        live_words_written;
  logic              live_done;
  logic [6:0]        live_length;
  logic              intake_count_words_in;
  logic              intake_count_framing;
  logic              intake_count_refused;
  logic              intake_count_pointer_error;
  logic              intake_irq_error;

  ura_intake u_intake (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .seg_valid           (seg_valid),
    .seg_ready           (seg_ready),
    .seg_sop             (seg_sop),
    .seg_eop             (seg_eop),
    .seg_data            (seg_data),
    .seg_chan            (seg_chan),
    .seg_empty           (seg_empty),
    .hdr0_valid          (hdr0_valid),
    .hdr0_flow           (hdr0_flow),
    .hdr1_valid          (hdr1_valid),
    .hdr1_flow           (hdr1_flow),
    .hdr1_seq            (hdr1_seq),
    .hdr1_pfv            (hdr1_pfv),
    .hdr1_pointer        (hdr1_pointer),
    .hdr1_discard        (hdr1_discard),
    .dec_valid           (dec_valid),
    .dec_accept          (dec_accept),
    .dec_hold            (dec_hold),
    .seq_room            (seq_room),
    .header_room         (header_room),
    .hold_would_wait     (hold_would_wait),
    .free_slot           (free_slot),
    .free_slot_valid     (free_slot_valid),
    .free_slot_spare     (free_slot_spare),
    .alloc_pending       (alloc_pending),
    .alloc               (alloc),
    .alloc_slot          (alloc_slot),
    .bank_write          (bank_write),
    .bank_write_slot     (bank_write_slot),
    .bank_write_word     (bank_write_word),
    .bank_write_data     (bank_write_data),
    .seg_end_valid       (seg_end_valid),
    .seg_end_slot        (seg_end_slot),
    .seg_end_length      (seg_end_length),
    .seg_end_hold        (seg_end_hold),
    .live_valid          (live_valid),
    .live_slot           (live_slot),
    .live_words_written  (live_words_written),
    .live_done           (live_done),
    .live_length         (live_length),
    .count_words_in      (intake_count_words_in),
    .count_framing       (intake_count_framing),
    .count_refused       (intake_count_refused),
    .count_pointer_error (intake_count_pointer_error),
    .irq_error           (intake_irq_error)
  );

  // register file and its crossings
  logic [FLOWS-1:0]            flow_enable;
  logic [FLOWS-1:0][13:0]      flow_said;
  logic [FLOWS-1:0]            flow_aes;
  logic [FLOWS-1:0]            flow_flush_busy;
  logic [6:0]                  cfg_gap_timeout;
  logic [15:0]                 cfg_gap_tick;
  logic [6:0]                  cfg_hold_limit;
  logic [IRQ_CAUSES-1:0]       irq_event;
  logic                        counter_request;
  logic [$clog2(COUNTERS)-1:0] counter_index;
  logic                        counter_acknowledge;
  logic [31:0]                 counter_data;
  logic [COUNTERS-1:0][2:0]    count_inc;

  ura_regfile u_regfile (
    .pclk                (pclk),
    .prst_n              (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .flow_enable         (flow_enable),
    .flow_said           (flow_said),
    .flow_aes            (flow_aes),
    .flow_flush_busy     (flow_flush_busy),
    .cfg_gap_timeout     (cfg_gap_timeout),
    .cfg_gap_tick        (cfg_gap_tick),
    .cfg_hold_limit      (cfg_hold_limit),
    .irq_event           (irq_event),
    .counter_request     (counter_request),
    .counter_index       (counter_index),
    .counter_acknowledge (counter_acknowledge),
    .counter_data        (counter_data)
  );

  ura_counters u_counters (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .count_inc           (count_inc),
    .counter_request     (counter_request),
    .counter_index       (counter_index),
    .counter_acknowledge (counter_acknowledge),
    .counter_data        (counter_data)
  );

  // tracker and release sequencer
  logic                 seq_push_valid;
  logic                 seq_push_flush;
  logic [FLOW_W-1:0]    seq_push_flow;
  logic                 seq_push_direct;
  logic [SLOT_W-1:0]    seq_push_slot;
  logic                 seq_push_pfv;
  logic [5:0]           seq_push_pointer;
  logic                 seq_push_disc;
  logic [CTX_W-1:0]     seq_push_ctx;
  logic [2:0]           seq_push_start;
  logic [WINDOW-1:0]    seq_push_mask;
  logic                 hold_valid;
  logic [FLOW_W-1:0]    hold_flow;
  logic [CTX_W-1:0]     hold_ctx;
  logic [2:0]           hold_index;
  logic [SEQ_W-4:0]     hold_seq_high;
  logic                 hold_pfv;
  logic [5:0]           hold_pointer;
  logic [SLOT_W-1:0]    hold_slot;
  logic [CONTEXTS-1:0]  context_pending;
  logic                 hold_busy;
  logic [FLOW_W-1:0]    hold_busy_flow;
  logic                 entry_room;
  logic                 held_release;
  logic                 rel_valid;
  logic                 rel_ready;
  logic [1:0]           rel_kind;
  logic [FLOW_W-1:0]    rel_flow;
  logic [SLOT_W-1:0]    rel_slot;
  logic [6:0]           rel_length;
  logic                 rel_length_known;
  logic                 rel_pfv;
  logic [5:0]           rel_pointer;
  logic                 rel_disc;
  logic                 flush_done;
  logic [FLOW_W-1:0]    flush_done_flow;
  logic                 tracker_count_segments_accepted;
  logic                 tracker_count_drop_refused;
  logic                 tracker_count_drop_late;
  logic                 tracker_count_drop_far;
  logic                 tracker_count_drop_no_context;
  logic                 tracker_count_drop_hold_limit;
  logic                 tracker_count_gap_expiries;
  logic                 tracker_irq_gap;
  logic                 tracker_irq_drop;

  ura_tracker u_tracker (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .hdr0_valid              (hdr0_valid),
    .hdr0_flow               (hdr0_flow),
    .hdr1_valid              (hdr1_valid),
    .hdr1_flow               (hdr1_flow),
    .hdr1_seq                (hdr1_seq),
    .hdr1_pfv                (hdr1_pfv),
    .hdr1_pointer            (hdr1_pointer),
    .hdr1_discard            (hdr1_discard),
    .free_slot               (free_slot),
    .seg_end_valid           (seg_end_valid),
    .dec_valid               (dec_valid),
    .dec_accept              (dec_accept),
    .dec_hold                (dec_hold),
    .flow_enable             (flow_enable),
    .flow_flush_busy         (flow_flush_busy),
    .flush_done              (flush_done),
    .flush_done_flow         (flush_done_flow),
    .cfg_gap_timeout         (cfg_gap_timeout),
    .cfg_gap_tick            (cfg_gap_tick),
    .cfg_hold_limit          (cfg_hold_limit),
    .push_valid              (seq_push_valid),
    .push_flush              (seq_push_flush),
    .push_flow               (seq_push_flow),
    .push_direct             (seq_push_direct),
    .push_slot               (seq_push_slot),
    .push_pfv                (seq_push_pfv),
    .push_pointer            (seq_push_pointer),
    .push_disc               (seq_push_disc),
    .push_ctx                (seq_push_ctx),
    .push_start              (seq_push_start),
    .push_mask               (seq_push_mask),
    .hold_valid              (hold_valid),
    .hold_flow               (hold_flow),
    .hold_ctx                (hold_ctx),
    .hold_index              (hold_index),
    .hold_seq_high           (hold_seq_high),
    .hold_pfv                (hold_pfv),
    .hold_pointer            (hold_pointer),
    .hold_slot               (hold_slot),
    .context_pending         (context_pending),
    .hold_busy               (hold_busy),
    .hold_busy_flow          (hold_busy_flow),
    .entry_room              (entry_room),
    .held_release            (held_release),
    .count_segments_accepted (tracker_count_segments_accepted),
    .count_drop_refused      (tracker_count_drop_refused),
    .count_drop_late         (tracker_count_drop_late),
    .count_drop_far          (tracker_count_drop_far),
    .count_drop_no_context   (tracker_count_drop_no_context),
    .count_drop_hold_limit   (tracker_count_drop_hold_limit),
    .count_gap_expiries      (tracker_count_gap_expiries),
    .irq_gap                 (tracker_irq_gap),
    .irq_drop                (tracker_irq_drop)
  );

  ura_descriptors u_descriptors (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push_valid       (seq_push_valid),
    .push_flush       (seq_push_flush),
    .push_flow        (seq_push_flow),
    .push_direct      (seq_push_direct),
    .push_slot        (seq_push_slot),
    .push_pfv         (seq_push_pfv),
    .push_pointer     (seq_push_pointer),
    .push_disc        (seq_push_disc),
    .push_ctx         (seq_push_ctx),
    .push_start       (seq_push_start),
    .push_mask        (seq_push_mask),
    .hold_valid       (hold_valid),
    .hold_flow        (hold_flow),
    .hold_ctx         (hold_ctx),
    .hold_index       (hold_index),
    .hold_seq_high    (hold_seq_high),
    .hold_pfv         (hold_pfv),
    .hold_pointer     (hold_pointer),
    .hold_slot        (hold_slot),
    .context_pending  (context_pending),
    .hold_busy        (hold_busy),
    .hold_busy_flow   (hold_busy_flow),
    .entry_room       (entry_room),
    .held_release     (held_release),
    .seg_end_valid    (seg_end_valid),
    .seg_end_slot     (seg_end_slot),
    .seg_end_length   (seg_end_length),
    .seg_end_hold     (seg_end_hold),
    .seq_room         (seq_room),
    .header_room      (header_room),
    .hold_would_wait  (hold_would_wait),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_kind         (rel_kind),
    .rel_flow         (rel_flow),
    .rel_slot         (rel_slot),
    .rel_length       (rel_length),
    .rel_length_known (rel_length_known),
    .rel_pfv          (rel_pfv),
    .rel_pointer      (rel_pointer),
    .rel_disc         (rel_disc)
  );


  // payload buffer
  localparam int TAG_W = 28;

  logic              bank_read;
  logic [SLOT_W-1:0] bank_read_slot;
  logic [3:0]        bank_read_word;
  logic [TAG_W-1:0]  bank_read_tag;
  logic [31:0]       read_data;
  logic [TAG_W-1:0]  read_tag;
  logic              free_release;
  logic [SLOT_W-1:0] free_release_slot;

  ura_payload #(
    .TAG_W (TAG_W)
  ) u_payload (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .free_slot         (free_slot),
    .free_slot_valid   (free_slot_valid),
    .free_slot_spare   (free_slot_spare),
    .alloc_pending     (alloc_pending),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .free_release      (free_release),
    .free_release_slot (free_release_slot),
    .bank_write        (bank_write),
    .bank_write_slot   (bank_write_slot),
    .bank_write_word   (bank_write_word),
    .bank_write_data   (bank_write_data),
    .bank_read         (bank_read),
    .bank_read_slot    (bank_read_slot),
    .bank_read_word    (bank_read_word),
    .bank_read_tag     (bank_read_tag),
    .read_data         (read_data),
    .read_tag          (read_tag)
  );

  // reader
  logic              rdw_valid;
  logic              al_ready;
  logic              rdw_kind;
  logic [FLOW_W-1:0] rdw_flow;
  logic [31:0]       rdw_data;
  logic [2:0]        rdw_bytes;
  logic              rdw_first;
  logic              rdw_last;
  logic              rdw_pfv;
  logic [5:0]        rdw_pointer;
  logic              rdw_disc;
  logic              seg_start_valid;
  logic [FLOW_W-1:0] seg_start_flow;

  ura_reader u_reader (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_kind           (rel_kind),
    .rel_flow           (rel_flow),
    .rel_slot           (rel_slot),
    .rel_length         (rel_length),
    .rel_length_known   (rel_length_known),
    .rel_pfv            (rel_pfv),
    .rel_pointer        (rel_pointer),
    .rel_disc           (rel_disc),
    .live_valid         (live_valid),
    .live_slot          (live_slot),
    .live_words_written (live_words_written),
    .live_done          (live_done),
    .live_length        (live_length),
    .bank_read          (bank_read),
    .bank_read_slot     (bank_read_slot),
    .bank_read_word     (bank_read_word),
    .bank_read_tag      (bank_read_tag),
    .read_data          (read_data),
    .read_tag           (read_tag),
    .free_release       (free_release),
    .free_release_slot  (free_release_slot),
    .rdw_valid          (rdw_valid),
    .al_ready           (al_ready),
    .rdw_kind           (rdw_kind),
    .rdw_flow           (rdw_flow),
    .rdw_data           (rdw_data),
    .rdw_bytes          (rdw_bytes),
    .rdw_first          (rdw_first),
    .rdw_last           (rdw_last),
    .rdw_pfv            (rdw_pfv),
    .rdw_pointer        (rdw_pointer),
    .rdw_disc           (rdw_disc),
    .seg_start_valid    (seg_start_valid),
    .seg_start_flow     (seg_start_flow)
  );

  // aligner
  logic              beat_valid;
  logic              beat_send;
  logic [FLOW_W-1:0] beat_flow;
  logic              beat_first;
  logic              beat_last;
  logic              beat_abort;
  logic              beat_clear;
  logic [4:0]        beat_bytes;
  logic [127:0]      beat_data;
  logic              beat_encrypted;
  logic [3:0]        beat_keyseq;
  logic              beat_key_reset;
  logic [1:0]        beat_free;
  logic              aligner_count_pointer_error;
  logic              aligner_count_said_mismatch;
  logic              aligner_count_frames_aborted;
  logic [2:0]        aligner_count_hunt_bytes;
  logic              aligner_irq_error;
  logic              aligner_irq_abort;

  ura_aligner u_aligner (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .rdw_valid            (rdw_valid),
    .al_ready             (al_ready),
    .rdw_kind             (rdw_kind),
    .rdw_flow             (rdw_flow),
    .rdw_data             (rdw_data),
    .rdw_bytes            (rdw_bytes),
    .rdw_first            (rdw_first),
    .rdw_last             (rdw_last),
    .rdw_pfv              (rdw_pfv),
    .rdw_pointer          (rdw_pointer),
    .rdw_disc             (rdw_disc),
    .seg_start_valid      (seg_start_valid),
    .seg_start_flow       (seg_start_flow),
    .flow_said            (flow_said),
    .flow_aes             (flow_aes),
    .beat_valid           (beat_valid),
    .beat_send            (beat_send),
    .beat_flow            (beat_flow),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_abort           (beat_abort),
    .beat_clear           (beat_clear),
    .beat_bytes           (beat_bytes),
    .beat_data            (beat_data),
    .beat_encrypted       (beat_encrypted),
    .beat_keyseq          (beat_keyseq),
    .beat_key_reset       (beat_key_reset),
    .beat_free            (beat_free),
    .flush_done           (flush_done),
    .flush_done_flow      (flush_done_flow),
    .count_pointer_error  (aligner_count_pointer_error),
    .count_said_mismatch  (aligner_count_said_mismatch),
    .count_frames_aborted (aligner_count_frames_aborted),
    .count_hunt_bytes     (aligner_count_hunt_bytes),
    .irq_error            (aligner_irq_error),
    .irq_abort            (aligner_irq_abort)
  );

  // key-sequence aligner and east output
  localparam int INSIDE = 5;

  logic                          push_valid;
  logic [FLOW_W-1:0]             push_flow;
  logic                          push_first;
  logic                          push_last;
  logic                          push_abort;
  logic                          push_clear;
  logic [4:0]                    push_bytes;
  logic [127:0]                  push_data;
  logic [3:0]                    push_keyseq;
  logic                          push_room;
  logic [INSIDE-1:0]             inside_valid;
  logic [INSIDE-1:0][FLOW_W-1:0] inside_flow;
  logic                          keyseq_count_holds;
  logic                          east_count_frames_out;
  logic                          east_count_beats_out;
  logic                          east_credit_lost;

  ura_keyseq u_keyseq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_send          (beat_send),
    .beat_flow          (beat_flow),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_abort         (beat_abort),
    .beat_clear         (beat_clear),
    .beat_bytes         (beat_bytes),
    .beat_data          (beat_data),
    .beat_encrypted     (beat_encrypted),
    .beat_keyseq        (beat_keyseq),
    .beat_key_reset     (beat_key_reset),
    .beat_free          (beat_free),
    .push_valid         (push_valid),
    .push_flow          (push_flow),
    .push_first         (push_first),
    .push_last          (push_last),
    .push_abort         (push_abort),
    .push_clear         (push_clear),
    .push_bytes         (push_bytes),
    .push_data          (push_data),
    .push_keyseq        (push_keyseq),
    .push_room          (push_room),
    .inside_valid       (inside_valid),
    .inside_flow        (inside_flow),
    .count_keyseq_holds (keyseq_count_holds)
  );

  ura_east u_east (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_flow        (push_flow),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_abort       (push_abort),
    .push_clear       (push_clear),
    .push_bytes       (push_bytes),
    .push_data        (push_data),
    .push_keyseq      (push_keyseq),
    .push_room        (push_room),
    .inside_valid     (inside_valid),
    .inside_flow      (inside_flow),
    .blk_valid        (blk_valid),
    .blk_first        (blk_first),
    .blk_last         (blk_last),
    .blk_abort        (blk_abort),
    .blk_clear        (blk_clear),
    .blk_data         (blk_data),
    .blk_flow         (blk_flow),
    .blk_keyseq       (blk_keyseq),
    .blk_bytes        (blk_bytes),
    .blk_credit       (blk_credit),
    .count_frames_out (east_count_frames_out),
    .count_beats_out  (east_count_beats_out),
    .credit_lost      (east_credit_lost)
  );

  // event counters, in the order of the register map
  assign count_inc[0] = {2'b00, intake_count_words_in};
  assign count_inc[1] = {2'b00, tracker_count_segments_accepted};
  assign count_inc[2] = {1'b0, intake_count_refused & tracker_count_drop_refused, intake_count_refused ^ tracker_count_drop_refused};
  assign count_inc[3] = {2'b00, tracker_count_drop_late};
  assign count_inc[4] = {2'b00, tracker_count_drop_far};
  assign count_inc[5] = {2'b00, tracker_count_drop_no_context};
  assign count_inc[6] = {2'b00, tracker_count_drop_hold_limit};
  assign count_inc[7] = {2'b00, intake_count_framing};
  assign count_inc[8] = {2'b00, tracker_count_gap_expiries};
  assign count_inc[9] = {1'b0, intake_count_pointer_error & aligner_count_pointer_error, intake_count_pointer_error ^ aligner_count_pointer_error};
  assign count_inc[10] = {2'b00, aligner_count_said_mismatch};
  assign count_inc[11] = {2'b00, east_count_frames_out};
  assign count_inc[12] = {2'b00, aligner_count_frames_aborted};
  assign count_inc[13] = {2'b00, east_count_beats_out};
  assign count_inc[14] = {2'b00, keyseq_count_holds};
  assign count_inc[15] = aligner_count_hunt_bytes;

  // interrupt causes: gap, drop, error, abort
  assign irq_event[0] = tracker_irq_gap;
  assign irq_event[1] = tracker_irq_drop;
  assign irq_event[2] = intake_irq_error | aligner_irq_error | east_credit_lost;
  assign irq_event[3] = aligner_irq_abort;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
