// Segment intake: west landing register, header parse and framing
//
// Every word from the port lands in the landing register, and seg_ready is a
// register too. We decide seg_ready a cycle ahead, so a header word 0 is only
// taken when a payload slot and a sequencer entry will be free, and input
// stops between segments. The landing register therefore never holds a word
// while the port delivers the next. Payload words of a kept segment go to a
// registered bank write stage, and the live write status lets the reader
// follow the writer word by word.
module ura_intake
  import ura_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // west segment input
  input  logic              seg_valid,
  output logic              seg_ready,
  input  logic              seg_sop,
  input  logic              seg_eop,
  input  logic [31:0]       seg_data,
  input  logic [3:0]        seg_chan,
  input  logic [1:0]        seg_empty,

  // headers to the tracker
  output logic              hdr0_valid,
  output logic [FLOW_W-1:0] hdr0_flow,
  output logic              hdr1_valid,
  output logic [FLOW_W-1:0] hdr1_flow,
  output logic [SEQ_W-1:0]  hdr1_seq,
  output logic              hdr1_pfv,
  output logic [5:0]        hdr1_pointer,
  output logic              hdr1_discard,

  // decision and room from the tracker
  input  logic              dec_valid,
  input  logic              dec_accept,
  input  logic              dec_hold,
  input  logic              seq_room,
  input  logic              header_room,
  input  logic              hold_would_wait,

  // slot allocation
  input  logic [SLOT_W-1:0] free_slot,
  input  logic              free_slot_valid,
  input  logic              free_slot_spare,
  output logic              alloc_pending,
  output logic              alloc,
  output logic [SLOT_W-1:0] alloc_slot,

  // bank write stage
  output logic              bank_write,
  output logic [SLOT_W-1:0] bank_write_slot,
  output logic [3:0]        bank_write_word,
  output logic [31:0]       bank_write_data,

  // segment end
  output logic              seg_end_valid,
  output logic [SLOT_W-1:0] seg_end_slot,
  output logic [6:0]        seg_end_length,
  output logic              seg_end_hold,

  // live write status
  output logic              live_valid,
  output logic [SLOT_W-1:0] live_slot,
  output logic [4:0]        live_words_written,
  output logic              live_done,
  output logic [6:0]        live_length,

  // counter and interrupt events
  output logic              count_words_in,
  output logic              count_framing,
  output logic              count_refused,
  output logic              count_pointer_error,
  output logic              irq_error
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DECISION,
    PAYLOAD,
    DROP
  } state_t;

  // landing register
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [31:0] in_data;
  logic [3:0]  in_chan;
  logic [1:0]  in_empty;

  // open segment
  state_t            state;
  logic [FLOW_W-1:0] open_flow;
  logic              open_refused;
  logic              open_pfv;
  logic              open_pointer_in_range;
  logic [5:0]        open_pointer;
  logic [3:0]        open_chan;
  logic              open_chan_error;
  logic [SLOT_W-1:0] open_slot;
  logic              open_hold;
  logic [4:0]        word_index;

  // segment state as seen at the port
  logic port_open;

  logic       port_take;
  logic       room;
  logic       in_take;
  logic       in_free;
  logic       idle_word;
  logic       stray_word;
  logic       short_header0;
  logic       header0_taken;
  logic       header1_taken;
  logic       decided;
  logic       keep;
  logic       payload_word;
  logic       write_word;
  logic       segment_end;
  logic       kept_end;
  logic       open_word;
  logic       sop_inside;
  logic       chan_change;
  logic       overlength;
  logic       framing_error;
  logic [6:0] end_length;
  logic       port_open_next;
  logic       header_pending;
  logic       next_segment_room;
  logic [4:0] word_index_next;

  assign port_take = seg_valid && seg_ready;
  assign room = free_slot_valid && header_room;

  // landing register advance
  always_comb begin
    case (state)
      IDLE:     in_take = in_valid && (!in_sop || in_eop || room);
      DECISION: in_take = in_valid && dec_valid;
      default:  in_take = in_valid;
    endcase
  end

  assign in_free = !in_valid || in_take;

  // word classification
  assign idle_word = in_take && state == IDLE;
  assign stray_word = idle_word && !in_sop;
  assign short_header0 = idle_word && in_sop && in_eop;
  assign header0_taken = idle_word && in_sop && !in_eop;
  assign header1_taken = in_take && state == HEADER;
  assign decided = state == DECISION && dec_valid;
  assign keep = state == PAYLOAD || (decided && dec_accept);
  assign payload_word = in_take && (state == DECISION || state == PAYLOAD || state == DROP);
  assign write_word = payload_word && keep && !word_index[4];
  assign segment_end = payload_word && in_eop;
  assign kept_end = segment_end && keep;

  // framing errors, at most one count per word
  assign open_word = in_take && state != IDLE;
  assign sop_inside = open_word && in_sop;
  assign chan_change = open_word && !open_chan_error && in_chan != open_chan;
  assign overlength = payload_word && word_index == 5'd16;
  assign framing_error = stray_word || short_header0 || (header1_taken && in_eop) || sop_inside || chan_change || overlength;

  // A segment past its 16th word is kept with 64 bytes, whatever seg_empty says.
  assign end_length = word_index[4] ? 7'd64 : 7'({word_index + 5'd1, 2'b00} - {5'd0, in_empty});

  // word index saturates at 17, just past the first overlength word
  assign word_index_next = (word_index == 5'd17) ? word_index : word_index + 5'd1;

  // headers
  assign hdr0_valid = header0_taken && int'(in_data[FLOW_W-1:0]) < FLOWS;
  assign hdr0_flow = in_data[FLOW_W-1:0];
  assign hdr1_valid = header1_taken;
  assign hdr1_flow = open_flow;
  assign hdr1_seq = in_data[SEQ_W-1:0];
  assign hdr1_pfv = open_pfv && open_pointer_in_range;
  assign hdr1_pointer = open_pointer;
  assign hdr1_discard = in_eop || open_refused;

  // slot allocation, in the cycle after header word 1
  assign alloc_pending = state == DECISION;
  assign alloc = decided && dec_accept;
  assign alloc_slot = open_slot;

  // ready for the next cycle
  assign port_open_next = port_take ? ((port_open || seg_sop) && !seg_eop) : port_open;

  // While a header waits for its slot, the next segment needs a second one.
  // A hold judged at header word 1 that has to wait for its descriptor write
  // shows in seq_room only a cycle later, too late for a segment that follows
  // at once, so the next segment waits whenever such a hold is possible.
  assign header_pending = state == HEADER || state == DECISION || (in_valid && state == IDLE && in_sop);
  assign next_segment_room = seq_room && !(header1_taken && !open_refused && hold_would_wait)
                             && (header_pending ? free_slot_spare : free_slot_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ready <= 1'b0;
      port_open <= 1'b0;
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
    end else begin
      seg_ready <= port_open_next || next_segment_room;
      port_open <= port_open_next;
      if (in_free) begin
        in_valid <= port_take;
        in_sop <= seg_sop;
        in_eop <= seg_eop;
      end
    end
  end

  // A word taken at the port while the landing register holds would be lost,
  // since nothing else can catch it. seg_ready is decided a cycle ahead so
  // that this never happens, and every bench run fails here if it does.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(port_take && !in_free));
    end
  end

  // word contents
  always_ff @(posedge clk) begin
    if (in_free) begin
      in_data <= seg_data;
      in_chan <= seg_chan;
      in_empty <= seg_empty;
    end
  end

  // segment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      open_chan_error <= 1'b0;
      open_hold <= 1'b0;
      word_index <= '0;
    end else begin
      if (header0_taken) begin
        state <= HEADER;
        open_chan_error <= 1'b0;
      end

      if (header1_taken) begin
        word_index <= '0;
        if (in_eop) begin
          state <= IDLE;
        end else if (open_refused) begin
          state <= DROP;
        end else begin
          state <= DECISION;
        end
      end

      if (decided) begin
        open_hold <= dec_hold;
        state <= dec_accept ? PAYLOAD : DROP;
      end

      if (chan_change) begin
        open_chan_error <= 1'b1;
      end

      if (payload_word) begin
        word_index <= word_index_next;
      end

      if (segment_end) begin
        state <= IDLE;
      end
    end
  end

  // header fields, from header word 0
  logic header_clk;

  ura_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header0_taken),
    .scan_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_flow <= '0;
      open_refused <= 1'b0;
      open_pfv <= 1'b0;
      open_pointer_in_range <= 1'b0;
      open_pointer <= '0;
      open_chan <= '0;
    end else begin
      open_flow <= in_data[FLOW_W-1:0];
      open_refused <= int'(in_data[FLOW_W-1:0]) >= FLOWS;
      open_pfv <= in_data[31];
      open_pointer_in_range <= in_data[29:22] == 8'd0;
      open_pointer <= in_data[21:16];
      open_chan <= in_chan;
    end
  end

  // payload slot, at header word 1
  logic slot_clk;

  ura_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (header1_taken),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_slot <= '0;
    end else begin
      open_slot <= free_slot;
    end
  end

  // bank write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_slot <= open_slot;
    bank_write_word <= word_index[3:0];
    bank_write_data <= in_data;
  end

  // segment end and live write status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_end_valid <= 1'b0;
      live_valid <= 1'b0;
      live_words_written <= '0;
      live_done <= 1'b0;
    end else begin
      seg_end_valid <= kept_end;

      // The record of the last segment is dropped at the next header word 1,
      // before its slot can be handed out again.
      if (header1_taken) begin
        live_valid <= 1'b0;
      end
      if (alloc) begin
        live_valid <= 1'b1;
        live_done <= 1'b0;
        live_words_written <= {4'd0, write_word};
      end else if (write_word) begin
        live_words_written <= live_words_written + 5'd1;
      end
      if (kept_end) begin
        live_done <= 1'b1;
      end
    end
  end

  // segment end fields
  logic end_clk;

  ura_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (kept_end),
    .scan_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_end_slot <= '0;
      seg_end_length <= '0;
      seg_end_hold <= 1'b0;
      live_length <= '0;
    end else begin
      seg_end_slot <= open_slot;
      seg_end_length <= end_length;
      seg_end_hold <= decided ? dec_hold : open_hold;
      live_length <= end_length;
    end
  end

  // live slot, at the allocation
  logic live_clk;

  ura_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (alloc),
    .scan_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_slot <= '0;
    end else begin
      live_slot <= open_slot;
    end
  end

  // counter and interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_words_in <= 1'b0;
      count_framing <= 1'b0;
      count_refused <= 1'b0;
      count_pointer_error <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      count_words_in <= port_take;
      count_framing <= framing_error;
      count_refused <= header1_taken && !in_eop && open_refused;
      count_pointer_error <= alloc && open_pfv && !open_pointer_in_range;
      irq_error <= framing_error || (alloc && open_pfv && !open_pointer_in_range);
    end
  end

endmodule
