diff --git a/rtl/lungfish_ura.sv b/rtl/lungfish_ura.sv
--- a/rtl/lungfish_ura.sv
+++ b/rtl/lungfish_ura.sv
@@ -107,6 +107,7 @@
   ura_intake u_intake (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
     .seg_valid           (seg_valid),
     .seg_ready           (seg_ready),
     .seg_sop             (seg_sop),
@@ -201,6 +202,7 @@
   ura_counters u_counters (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
     .count_inc           (count_inc),
     .counter_request     (counter_request),
     .counter_index       (counter_index),
@@ -317,6 +319,7 @@
   ura_descriptors u_descriptors (
     .clk              (clk_core),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .push_valid       (seq_push_valid),
     .push_flush       (seq_push_flush),
     .push_flow        (seq_push_flow),
@@ -378,6 +381,7 @@
   ) u_payload (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
     .free_slot         (free_slot),
     .free_slot_valid   (free_slot_valid),
     .free_slot_spare   (free_slot_spare),
@@ -416,6 +420,7 @@
   ura_reader u_reader (
     .clk                (clk_core),
     .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
     .rel_valid          (rel_valid),
     .rel_ready          (rel_ready),
     .rel_kind           (rel_kind),
@@ -571,6 +576,7 @@
   ura_east u_east (
     .clk              (clk_core),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .push_valid       (push_valid),
     .push_flow        (push_flow),
     .push_first       (push_first),
diff --git a/rtl/ura_aligner.sv b/rtl/ura_aligner.sv
--- a/rtl/ura_aligner.sv
+++ b/rtl/ura_aligner.sv
@@ -571,6 +571,8 @@
 
   ura_sram_256x32 u_residual (
     .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_mask    (write_mask),
diff --git a/rtl/ura_counters.sv b/rtl/ura_counters.sv
--- a/rtl/ura_counters.sv
+++ b/rtl/ura_counters.sv
@@ -8,6 +8,7 @@
 (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   // events of this cycle, 0 to 7 per counter
   input  logic [COUNTERS-1:0][2:0]     count_inc,
@@ -30,15 +31,71 @@
   logic [15:0] held_high;
   logic        held_carry;
 
-  // counters
-  always_ff @(posedge clk or negedge rst_n) begin
+  // low halves
+  // A half with no increment and no carry to clear keeps its value, so halves
+  // can share a gate without an enable of their own. The words-in count moves
+  // in nearly every cycle and stays on the free clock, the three traffic
+  // counts get a gate each, and the error and event counts share one.
+  localparam logic [COUNTERS-1:0] FREE_COUNTS = 16'h0001;
+  localparam logic [COUNTERS-1:0] EVENT_COUNTS = 16'hd7fc;
+
+  logic [COUNTERS-1:0] count_moves;
+  logic                event_clk;
+
+  always_comb begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      count_moves[i] = count_inc[i] != '0 || count_carry[i];
+    end
+  end
+
+  ura_clock_gate u_event_gate (
+    .clk         (clk),
+    .enable      ((count_moves & EVENT_COUNTS) != '0),
+    .scan_enable (scan_en),
+    .gated_clk   (event_clk)
+  );
+
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_low
+    logic low_clk;
+
+    if (FREE_COUNTS[i]) begin : g_free
+      assign low_clk = clk;
+    end else if (EVENT_COUNTS[i]) begin : g_event
+      assign low_clk = event_clk;
+    end else begin : g_traffic
+      ura_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (count_moves[i]),
+        .scan_enable (scan_en),
+        .gated_clk   (low_clk)
+      );
+    end
+
+    always_ff @(posedge low_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        count_low[i] <= '0;
+        count_carry[i] <= 1'b0;
+      end else begin
+        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {14'd0, count_inc[i]};
+      end
+    end
+  end
+
+  // high halves, on the carries
+  logic high_clk;
+
+  ura_clock_gate u_high_gate (
+    .clk         (clk),
+    .enable      (count_carry != '0),
+    .scan_enable (scan_en),
+    .gated_clk   (high_clk)
+  );
+
+  always_ff @(posedge high_clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_low <= '0;
       count_high <= '0;
-      count_carry <= '0;
     end else begin
       for (int i = 0; i < COUNTERS; i++) begin
-        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {14'd0, count_inc[i]};
         count_high[i] <= count_high[i] + {15'd0, count_carry[i]};
       end
     end
@@ -70,9 +127,29 @@
   // The index is stable while the request is high, and load follows its synchronizer.
   // Outside the load cycle the pending carry is folded into the high half, which leaves the
   // word unchanged once the carry is clear.
-  always_ff @(posedge clk) begin
+  logic held_low_clk;
+  logic held_high_clk;
+
+  ura_clock_gate u_held_low_gate (
+    .clk         (clk),
+    .enable      (load),
+    .scan_enable (scan_en),
+    .gated_clk   (held_low_clk)
+  );
+
+  ura_clock_gate u_held_high_gate (
+    .clk         (clk),
+    .enable      (load || held_carry),
+    .scan_enable (scan_en),
+    .gated_clk   (held_high_clk)
+  );
+
+  always_ff @(posedge held_low_clk) begin
+    held_low <= count_low[counter_index];
+  end
+
+  always_ff @(posedge held_high_clk) begin
     if (load) begin
-      held_low <= count_low[counter_index];
       held_high <= count_high[counter_index];
       held_carry <= count_carry[counter_index];
     end else begin
diff --git a/rtl/ura_descriptors.sv b/rtl/ura_descriptors.sv
--- a/rtl/ura_descriptors.sv
+++ b/rtl/ura_descriptors.sv
@@ -10,6 +10,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   // sequencer entries from the tracker
   input  logic                 push_valid,
@@ -123,8 +124,16 @@
   logic              read_launch;
   logic [CTX_W-1:0]  read_ctx;
   logic [2:0]        read_index;
+  logic              pending_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  ura_clock_gate u_pending_gate (
+    .clk         (clk),
+    .enable      ((push_valid && push_mask != '0) || read_launch),
+    .scan_enable (scan_en),
+    .gated_clk   (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int c = 0; c < CONTEXTS; c++) begin
         pending[c] <= '0;
@@ -189,28 +198,45 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // hold record
+  logic record_clk;
+  logic length_clk;
+
+  ura_clock_gate u_record_gate (
+    .clk         (clk),
+    .enable      (hold_valid),
+    .scan_enable (scan_en),
+    .gated_clk   (record_clk)
+  );
+
+  always_ff @(posedge record_clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_record_flow <= '0;
       hold_record_ctx <= '0;
       hold_record_index <= '0;
-    end else if (hold_valid) begin
+    end else begin
       hold_record_flow <= hold_flow;
       hold_record_ctx <= hold_ctx;
       hold_record_index <= hold_index;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (hold_valid) begin
-      hold_record_seq_high <= hold_seq_high;
-      hold_record_pfv <= hold_pfv;
-      hold_record_pointer <= hold_pointer;
-      hold_record_slot <= hold_slot;
-    end
-    if (hold_end_now) begin
-      hold_record_length <= seg_end_length;
-    end
+  always_ff @(posedge record_clk) begin
+    hold_record_seq_high <= hold_seq_high;
+    hold_record_pfv <= hold_pfv;
+    hold_record_pointer <= hold_pointer;
+    hold_record_slot <= hold_slot;
+  end
+
+  ura_clock_gate u_length_gate (
+    .clk         (clk),
+    .enable      (hold_end_now),
+    .scan_enable (scan_en),
+    .gated_clk   (length_clk)
+  );
+
+  always_ff @(posedge length_clk) begin
+    hold_record_length <= seg_end_length;
   end
 
   assign hold_busy = hold_active;
@@ -225,6 +251,8 @@
 
   ura_sram_256x32 u_memory (
     .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_mask    (4'hf),
@@ -335,43 +363,74 @@
       entry_read <= '0;
       entry_write <= '0;
       entry_count <= '0;
-      for (int i = 0; i < ENTRY_DEPTH; i++) begin
-        entries[i] <= '0;
-      end
     end else begin
-      for (int i = 0; i < ENTRY_DEPTH; i++) begin
-        if (direct_ends(entries[i].direct, entries[i].known, entries[i].slot,
-                        seg_end_valid, seg_end_hold, seg_end_slot)) begin
-          entries[i].length <= seg_end_length;
-          entries[i].known <= 1'b1;
-        end
-      end
-      if (launch && !entry_pop) begin
-        entries[entry_read] <= head_next;
-      end
       if (entry_pop) begin
-        entries[entry_read].direct <= 1'b0;
         entry_read <= entry_read + ENTRY_W'(1);
       end
       if (entry_push) begin
-        entries[entry_write].flush <= push_flush;
-        entries[entry_write].flow <= push_flow;
-        entries[entry_write].direct <= push_direct && !bypass;
-        entries[entry_write].slot <= push_slot;
-        entries[entry_write].pfv <= push_pfv;
-        entries[entry_write].pointer <= push_pointer;
-        entries[entry_write].length <= '0;
-        entries[entry_write].known <= 1'b0;
-        entries[entry_write].disc <= push_disc;
-        entries[entry_write].ctx <= push_ctx;
-        entries[entry_write].position <= push_start;
-        entries[entry_write].mask <= push_mask;
         entry_write <= entry_write + ENTRY_W'(1);
       end
       entry_count <= entry_count_next;
     end
   end
 
+  // entries, gated open at a push, at a launch from the head and at the end
+  // of a direct segment
+  // The gate opens on every push at the tail, also one that bypasses the
+  // entries or carries no mask. This keeps the entry decision, which sits
+  // behind the tracker's header compare, off the gate's enable.
+  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry
+    logic entry_clk;
+    logic entry_ends;
+    logic entry_head;
+    logic entry_pushed;
+    logic entry_tail;
+
+    assign entry_ends = direct_ends(entries[i].direct, entries[i].known, entries[i].slot,
+                                    seg_end_valid, seg_end_hold, seg_end_slot);
+    assign entry_head = launch && entry_read == ENTRY_W'(i);
+    assign entry_pushed = push_valid && entry_write == ENTRY_W'(i);
+    assign entry_tail = entry_push && entry_write == ENTRY_W'(i);
+
+    ura_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_ends || entry_head || entry_pushed),
+      .scan_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        entries[i] <= '0;
+      end else begin
+        if (entry_ends) begin
+          entries[i].length <= seg_end_length;
+          entries[i].known <= 1'b1;
+        end
+        if (entry_head && !entry_pop) begin
+          entries[i] <= head_next;
+        end
+        if (entry_head && entry_pop) begin
+          entries[i].direct <= 1'b0;
+        end
+        if (entry_tail) begin
+          entries[i].flush <= push_flush;
+          entries[i].flow <= push_flow;
+          entries[i].direct <= push_direct && !bypass;
+          entries[i].slot <= push_slot;
+          entries[i].pfv <= push_pfv;
+          entries[i].pointer <= push_pointer;
+          entries[i].length <= '0;
+          entries[i].known <= 1'b0;
+          entries[i].disc <= push_disc;
+          entries[i].ctx <= push_ctx;
+          entries[i].position <= push_start;
+          entries[i].mask <= push_mask;
+        end
+      end
+    end
+  end
+
   // The scanner pushes only when one entry stays free, for a header word 0
   // that the intake has already let in at the port. The port decides two
   // cycles before that word is taken, and the entry of the segment ahead or a
@@ -401,26 +460,42 @@
 
   // read stage: memory data arrives after the falling edge and goes into the
   // output FIFO with no more than a field select in front
+  logic stage_ends;
+  logic stage_clk;
+
+  assign stage_ends = direct_ends(stage_item.kind == KIND_DATA && !stage_item.held, stage_item.known,
+                                  stage_item.slot, seg_end_valid, seg_end_hold, seg_end_slot);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_valid <= 1'b0;
       stage_memory <= 1'b0;
-      stage_item <= '0;
     end else begin
       stage_valid <= launch;
       stage_memory <= launch_memory;
-      if (launch) begin
-        stage_item <= launch_item;
-        if (direct_ends(launch_item.kind == KIND_DATA && !launch_item.held, launch_item.known,
-                        launch_item.slot, seg_end_valid, seg_end_hold, seg_end_slot)) begin
-          stage_item.length <= seg_end_length;
-          stage_item.known <= 1'b1;
-        end
-      end else if (direct_ends(stage_item.kind == KIND_DATA && !stage_item.held, stage_item.known,
-                               stage_item.slot, seg_end_valid, seg_end_hold, seg_end_slot)) begin
+    end
+  end
+
+  ura_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (launch || stage_ends),
+    .scan_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_item <= '0;
+    end else if (launch) begin
+      stage_item <= launch_item;
+      if (direct_ends(launch_item.kind == KIND_DATA && !launch_item.held, launch_item.known,
+                      launch_item.slot, seg_end_valid, seg_end_hold, seg_end_slot)) begin
         stage_item.length <= seg_end_length;
         stage_item.known <= 1'b1;
       end
+    end else begin
+      stage_item.length <= seg_end_length;
+      stage_item.known <= 1'b1;
     end
   end
 
@@ -457,37 +532,73 @@
     bypass_item.disc = push_disc;
   end
 
+  logic [OUT_DEPTH-1:0] item_ends;
+
   assign out_push = stage_valid || bypass;
   assign out_new = stage_valid ? stage_out : bypass_item;
   assign out_slot = out_count - 2'(out_pop);
 
+  always_comb begin
+    for (int i = 0; i < OUT_DEPTH; i++) begin
+      item_ends[i] = direct_ends(out_items[i].kind == KIND_DATA && !out_items[i].held,
+                                 out_items[i].known, out_items[i].slot,
+                                 seg_end_valid, seg_end_hold, seg_end_slot);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_count <= '0;
-      for (int i = 0; i < OUT_DEPTH; i++) begin
-        out_items[i] <= '0;
-      end
     end else begin
-      for (int i = 0; i < OUT_DEPTH; i++) begin
-        if (out_pop && i + 1 < OUT_DEPTH) begin
+      out_count <= out_count + 2'(out_push) - 2'(out_pop);
+    end
+  end
+
+  // output items, each taking the new item or the one behind it, or learning
+  // its length in place
+  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_item
+    logic item_clk;
+    logic item_fill;
+    logic item_shift;
+
+    assign item_fill = out_push && out_slot == 2'(i);
+    assign item_shift = out_pop && i + 1 < OUT_DEPTH;
+
+    ura_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (item_fill || item_shift || item_ends[i]),
+      .scan_enable (scan_en),
+      .gated_clk   (item_clk)
+    );
+
+    if (i + 1 < OUT_DEPTH) begin : g_shift
+      always_ff @(posedge item_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          out_items[i] <= '0;
+        end else if (item_fill) begin
+          out_items[i] <= out_new;
+        end else if (item_shift) begin
           out_items[i] <= out_items[i + 1];
-          if (direct_ends(out_items[i + 1].kind == KIND_DATA && !out_items[i + 1].held,
-                          out_items[i + 1].known, out_items[i + 1].slot,
-                          seg_end_valid, seg_end_hold, seg_end_slot)) begin
+          if (item_ends[i + 1]) begin
             out_items[i].length <= seg_end_length;
             out_items[i].known <= 1'b1;
           end
-        end else if (direct_ends(out_items[i].kind == KIND_DATA && !out_items[i].held,
-                                 out_items[i].known, out_items[i].slot,
-                                 seg_end_valid, seg_end_hold, seg_end_slot)) begin
+        end else begin
           out_items[i].length <= seg_end_length;
           out_items[i].known <= 1'b1;
         end
       end
-      if (out_push) begin
-        out_items[out_slot] <= out_new;
+    end else begin : g_last
+      always_ff @(posedge item_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          out_items[i] <= '0;
+        end else if (item_fill) begin
+          out_items[i] <= out_new;
+        end else begin
+          out_items[i].length <= seg_end_length;
+          out_items[i].known <= 1'b1;
+        end
       end
-      out_count <= out_count + 2'(out_push) - 2'(out_pop);
     end
   end
 
diff --git a/rtl/ura_east.sv b/rtl/ura_east.sv
--- a/rtl/ura_east.sv
+++ b/rtl/ura_east.sv
@@ -12,6 +12,7 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
 
   // beats from the key-sequence stage
   input  logic                          push_valid,
@@ -122,21 +123,53 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int entry = 0; entry < QUEUE; entry++) begin
-      if (dequeue && entry < QUEUE - 1) begin
-        queue[entry] <= queue[entry+1];
+  // queue entries, each taking the new beat or the one behind it
+  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
+    logic entry_clk;
+    logic entry_fill;
+    logic entry_shift;
+
+    assign entry_fill = enqueue && 3'(entry) == queue_count - 3'(dequeue);
+    assign entry_shift = dequeue && entry < QUEUE - 1;
+
+    ura_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_fill || entry_shift),
+      .scan_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    if (entry < QUEUE - 1) begin : g_shift
+      always_ff @(posedge entry_clk) begin
+        queue[entry] <= entry_fill ? incoming : queue[entry+1];
       end
-      if (enqueue && 3'(entry) == queue_count - 3'(dequeue)) begin
+    end else begin : g_last
+      always_ff @(posedge entry_clk) begin
         queue[entry] <= incoming;
       end
     end
   end
 
   // output register
+  logic output_clk;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       blk_valid <= 1'b0;
+    end else begin
+      blk_valid <= send;
+    end
+  end
+
+  ura_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (send),
+    .scan_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk or negedge rst_n) begin
+    if (!rst_n) begin
       blk_first <= 1'b0;
       blk_last <= 1'b0;
       blk_abort <= 1'b0;
@@ -145,23 +178,18 @@
       blk_keyseq <= '0;
       blk_bytes <= '0;
     end else begin
-      blk_valid <= send;
-      if (send) begin
-        blk_first <= outgoing.first;
-        blk_last <= outgoing.last;
-        blk_abort <= outgoing.aborted;
-        blk_clear <= outgoing.clear;
-        blk_flow <= outgoing.flow;
-        blk_keyseq <= outgoing.keyseq;
-        blk_bytes <= outgoing.bytes;
-      end
+      blk_first <= outgoing.first;
+      blk_last <= outgoing.last;
+      blk_abort <= outgoing.aborted;
+      blk_clear <= outgoing.clear;
+      blk_flow <= outgoing.flow;
+      blk_keyseq <= outgoing.keyseq;
+      blk_bytes <= outgoing.bytes;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (send) begin
-      blk_data <= outgoing.data;
-    end
+  always_ff @(posedge output_clk) begin
+    blk_data <= outgoing.data;
   end
 
   // beats inside
diff --git a/rtl/ura_intake.sv b/rtl/ura_intake.sv
--- a/rtl/ura_intake.sv
+++ b/rtl/ura_intake.sv
@@ -12,6 +12,7 @@
 (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   // west segment input
   input  logic              seg_valid,
@@ -239,31 +240,17 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
-      open_flow <= '0;
-      open_refused <= 1'b0;
-      open_pfv <= 1'b0;
-      open_pointer_in_range <= 1'b0;
-      open_pointer <= '0;
-      open_chan <= '0;
       open_chan_error <= 1'b0;
-      open_slot <= '0;
       open_hold <= 1'b0;
       word_index <= '0;
     end else begin
       if (header0_taken) begin
         state <= HEADER;
-        open_flow <= in_data[FLOW_W-1:0];
-        open_refused <= int'(in_data[FLOW_W-1:0]) >= FLOWS;
-        open_pfv <= in_data[31];
-        open_pointer_in_range <= in_data[29:22] == 8'd0;
-        open_pointer <= in_data[21:16];
-        open_chan <= in_chan;
         open_chan_error <= 1'b0;
       end
 
       if (header1_taken) begin
         word_index <= '0;
-        open_slot <= free_slot;
         if (in_eop) begin
           state <= IDLE;
         end else if (open_refused) begin
@@ -292,6 +279,52 @@
     end
   end
 
+  // header fields, from header word 0
+  logic header_clk;
+
+  ura_clock_gate u_header_gate (
+    .clk         (clk),
+    .enable      (header0_taken),
+    .scan_enable (scan_en),
+    .gated_clk   (header_clk)
+  );
+
+  always_ff @(posedge header_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      open_flow <= '0;
+      open_refused <= 1'b0;
+      open_pfv <= 1'b0;
+      open_pointer_in_range <= 1'b0;
+      open_pointer <= '0;
+      open_chan <= '0;
+    end else begin
+      open_flow <= in_data[FLOW_W-1:0];
+      open_refused <= int'(in_data[FLOW_W-1:0]) >= FLOWS;
+      open_pfv <= in_data[31];
+      open_pointer_in_range <= in_data[29:22] == 8'd0;
+      open_pointer <= in_data[21:16];
+      open_chan <= in_chan;
+    end
+  end
+
+  // payload slot, at header word 1
+  logic slot_clk;
+
+  ura_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (header1_taken),
+    .scan_enable (scan_en),
+    .gated_clk   (slot_clk)
+  );
+
+  always_ff @(posedge slot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      open_slot <= '0;
+    end else begin
+      open_slot <= free_slot;
+    end
+  end
+
   // bank write stage
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -311,21 +344,11 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       seg_end_valid <= 1'b0;
-      seg_end_slot <= '0;
-      seg_end_length <= '0;
-      seg_end_hold <= 1'b0;
       live_valid <= 1'b0;
-      live_slot <= '0;
       live_words_written <= '0;
       live_done <= 1'b0;
-      live_length <= '0;
     end else begin
       seg_end_valid <= kept_end;
-      if (kept_end) begin
-        seg_end_slot <= open_slot;
-        seg_end_length <= end_length;
-        seg_end_hold <= decided ? dec_hold : open_hold;
-      end
 
       // The record of the last segment is dropped at the next header word 1,
       // before its slot can be handed out again.
@@ -334,7 +357,6 @@
       end
       if (alloc) begin
         live_valid <= 1'b1;
-        live_slot <= open_slot;
         live_done <= 1'b0;
         live_words_written <= {4'd0, write_word};
       end else if (write_word) begin
@@ -342,11 +364,52 @@
       end
       if (kept_end) begin
         live_done <= 1'b1;
-        live_length <= end_length;
       end
     end
   end
 
+  // segment end fields
+  logic end_clk;
+
+  ura_clock_gate u_end_gate (
+    .clk         (clk),
+    .enable      (kept_end),
+    .scan_enable (scan_en),
+    .gated_clk   (end_clk)
+  );
+
+  always_ff @(posedge end_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seg_end_slot <= '0;
+      seg_end_length <= '0;
+      seg_end_hold <= 1'b0;
+      live_length <= '0;
+    end else begin
+      seg_end_slot <= open_slot;
+      seg_end_length <= end_length;
+      seg_end_hold <= decided ? dec_hold : open_hold;
+      live_length <= end_length;
+    end
+  end
+
+  // live slot, at the allocation
+  logic live_clk;
+
+  ura_clock_gate u_live_gate (
+    .clk         (clk),
+    .enable      (alloc),
+    .scan_enable (scan_en),
+    .gated_clk   (live_clk)
+  );
+
+  always_ff @(posedge live_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      live_slot <= '0;
+    end else begin
+      live_slot <= open_slot;
+    end
+  end
+
   // counter and interrupt events
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/ura_payload.sv b/rtl/ura_payload.sv
--- a/rtl/ura_payload.sv
+++ b/rtl/ura_payload.sv
@@ -12,6 +12,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   // free map
   output logic [SLOT_W-1:0] free_slot,
@@ -71,16 +72,35 @@
 
   assign count_after_release = free_count + COUNT_W'(free_release);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The map and the count change only with an allocation or a release. The
+  // gate is also open in reset: a two-state simulation has the core reset low
+  // from the start, with no falling edge, and the map would miss its reset to
+  // all ones.
+  logic map_clk;
+
+  ura_clock_gate u_map_gate (
+    .clk         (clk),
+    .enable      (alloc || free_release || !rst_n),
+    .scan_enable (scan_en),
+    .gated_clk   (map_clk)
+  );
+
+  always_ff @(posedge map_clk or negedge rst_n) begin
     if (!rst_n) begin
       free_map <= '1;
       free_count <= COUNT_W'(SLOTS);
+    end else begin
+      free_map <= (free_map & ~(allocated & {SLOTS{alloc}})) | released;
+      free_count <= count_after_release - COUNT_W'(alloc);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       free_slot <= '0;
       free_slot_valid <= 1'b0;
       free_slot_spare <= 1'b0;
     end else begin
-      free_map <= (free_map & ~(allocated & {SLOTS{alloc}})) | released;
-      free_count <= count_after_release - COUNT_W'(alloc);
       free_slot <= lowest_slot;
       free_slot_valid <= lowest_valid;
       free_slot_spare <= alloc ? count_after_release > COUNT_W'(2) : count_after_release > COUNT_W'(1);
@@ -93,6 +113,8 @@
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     ura_sram_256x32 u_bank (
       .clk           (clk),
+      .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .write_enable  (bank_write && bank_write_word[2:0] == 3'(bank)),
       .write_address ({bank_write_slot, bank_write_word[3]}),
       .write_mask    (4'hF),
diff --git a/rtl/ura_reader.sv b/rtl/ura_reader.sv
--- a/rtl/ura_reader.sv
+++ b/rtl/ura_reader.sv
@@ -13,6 +13,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   // release stream
   input  logic              rel_valid,
@@ -238,8 +239,17 @@
     launched.flow = current.flow;
   end
 
-  // reader queue
-  always_ff @(posedge clk or negedge rst_n) begin
+  // reader queue pointers
+  logic pointer_clk;
+
+  ura_clock_gate u_pointer_gate (
+    .clk         (clk),
+    .enable      (push || load_from_queue),
+    .scan_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
     if (!rst_n) begin
       queue_head <= '0;
       queue_tail <= '0;
@@ -259,9 +269,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // reader queue entries
+  // The entries share one gate. With a gate for each entry the array reads
+  // as a memory with a write clock per entry, which the mutant proofs cannot
+  // turn into flops.
+  logic [READER_QUEUE-1:0] queue_learns;
+  logic                    queue_clk;
+
+  always_comb begin
+    for (int entry = 0; entry < READER_QUEUE; entry++) begin
+      queue_learns[entry] = !queue[entry].known && live_valid && live_done && live_slot == queue[entry].slot;
+    end
+  end
+
+  ura_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (release_take || queue_learns != '0),
+    .scan_enable (scan_en),
+    .gated_clk   (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk) begin
     for (int entry = 0; entry < READER_QUEUE; entry++) begin
-      if (!queue[entry].known && live_valid && live_done && live_slot == queue[entry].slot) begin
+      if (queue_learns[entry]) begin
         queue[entry].known <= 1'b1;
         queue[entry].length <= live_length;
       end
@@ -274,14 +304,17 @@
   end
 
   // current segment
+  logic current_learns;
+  logic current_clk;
+
+  assign current_learns = !current.known && live_match && live_done;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       current_valid <= 1'b0;
-      current <= '0;
       current_word <= '0;
     end else if (load) begin
       current_valid <= 1'b1;
-      current <= next_segment;
       current_word <= '0;
     end else begin
       if (current_finish) begin
@@ -290,10 +323,25 @@
       if (launch_data) begin
         current_word <= current_word + 4'd1;
       end
-      if (!current.known && live_match && live_done) begin
-        current.known <= 1'b1;
-        current.length <= live_length;
-      end
+    end
+  end
+
+  // segment fields, loaded from the next entry or given the length as it arrives
+  ura_clock_gate u_current_gate (
+    .clk         (clk),
+    .enable      (load || current_learns),
+    .scan_enable (scan_en),
+    .gated_clk   (current_clk)
+  );
+
+  always_ff @(posedge current_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      current <= '0;
+    end else if (load) begin
+      current <= next_segment;
+    end else begin
+      current.known <= 1'b1;
+      current.length <= live_length;
     end
   end
 
@@ -341,7 +389,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // held words, on one gate for the same reason as the queue
+  logic held_clk;
+
+  ura_clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      (hold_in || held_pop),
+    .scan_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
     for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
       if (held_pop && entry < OUTPUT_DEPTH - 1) begin
         held[entry] <= held[entry+1];
diff --git a/rtl/ura_sram_256x32.sv b/rtl/ura_sram_256x32.sv
--- a/rtl/ura_sram_256x32.sv
+++ b/rtl/ura_sram_256x32.sv
@@ -1,8 +1,17 @@
 // 256x32 payload, descriptor and residual memory
 // Port 0 of the macro only writes and port 1 only reads, so a writer and a
 // reader never contend. Read data is valid in the cycle after the address.
+//
+// Each port has its own clock gate, open in the cycle of an access and in
+// the cycle after it. The macro turns a port's wordline on while its clock
+// is low and its registered chip select is set, so an edge that samples the
+// chip select high must follow every access, or the port would stay on its
+// last row until the next one. The keep-open flops reset to open, so a
+// reset in mid-access also ends with such an edge.
 module ura_sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [7:0]  write_address,
   input  logic [3:0]  write_mask,
@@ -12,20 +21,83 @@
   output logic [31:0] read_data
 );
 
+  // port clock gates
+  logic write_open;
+  logic read_open;
+  logic write_clk;
+  logic read_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_open <= 1'b1;
+      read_open <= 1'b1;
+    end else begin
+      write_open <= write_enable;
+      read_open <= read_enable;
+    end
+  end
+
+  ura_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable | write_open),
+    .scan_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  ura_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable | read_open),
+    .scan_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
   logic [31:0] unused_dout0;
 
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (write_clk),
     .csb0   (~write_enable),
     .web0   (1'b0),
     .wmask0 (write_mask),
     .addr0  (write_address),
     .din0   (write_data),
     .dout0  (unused_dout0),
-    .clk1   (clk),
+    .clk1   (read_clk),
     .csb1   (~read_enable),
     .addr1  (read_address),
     .dout1  (read_data)
   );
 
+`ifndef SYNTHESIS
+  // Every edge that starts an access must be followed, in the next cycle,
+  // by another edge of the same port. The edges are seen on the gated clocks
+  // themselves and judged at the falling edge of clk.
+  logic write_edge = 1'b0;
+  logic write_edge_access = 1'b0;
+  logic write_last_access = 1'b0;
+  logic read_edge = 1'b0;
+  logic read_edge_access = 1'b0;
+  logic read_last_access = 1'b0;
+
+  always @(posedge write_clk) begin
+    write_edge = 1'b1;
+    write_edge_access = write_enable;
+  end
+
+  always @(posedge read_clk) begin
+    read_edge = 1'b1;
+    read_edge_access = read_enable;
+  end
+
+  always @(negedge clk) begin
+    if (rst_n && !scan_en) begin
+      if (write_last_access && !write_edge) $error("%m: write port clock stopped after an access");
+      if (read_last_access && !read_edge) $error("%m: read port clock stopped after an access");
+    end
+    write_last_access = write_edge && write_edge_access;
+    read_last_access = read_edge && read_edge_access;
+    write_edge = 1'b0;
+    read_edge = 1'b0;
+  end
+`endif
+
 endmodule
