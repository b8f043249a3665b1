diff -ru a/rtl/lungfish_ura.sv b/rtl/lungfish_ura.sv
--- a/rtl/lungfish_ura.sv
+++ b/rtl/lungfish_ura.sv
@@ -540,6 +540,7 @@
   logic                          keyseq_count_holds;
   logic                          east_count_frames_out;
   logic                          east_count_beats_out;
+  logic                          east_credit_lost;
 
   ura_keyseq u_keyseq (
     .clk                (clk_core),
@@ -600,7 +601,8 @@
     .blk_bytes        (blk_bytes),
     .blk_credit       (blk_credit),
     .count_frames_out (east_count_frames_out),
-    .count_beats_out  (east_count_beats_out)
+    .count_beats_out  (east_count_beats_out),
+    .credit_lost      (east_credit_lost)
   );
 
   // event counters, in the order of the register map
@@ -624,7 +626,7 @@
   // interrupt causes: gap, drop, error, abort
   assign irq_event[0] = tracker_irq_gap;
   assign irq_event[1] = tracker_irq_drop;
-  assign irq_event[2] = intake_irq_error | aligner_irq_error;
+  assign irq_event[2] = intake_irq_error | aligner_irq_error | east_credit_lost;
   assign irq_event[3] = aligner_irq_abort;
 
   // chains are stitched in the layout
diff -ru a/rtl/ura_east.sv b/rtl/ura_east.sv
--- a/rtl/ura_east.sv
+++ b/rtl/ura_east.sv
@@ -5,6 +5,8 @@
 // otherwise. A beat leaves only with a credit. blk_credit lands in a flop and
 // the count and the output register act on it in the next cycle, so a returned
 // credit sends a beat from the second cycle after its return.
+// A credit returned while the count is at its ceiling and no beat leaves is
+// lost; the loss is registered and raised as the ERROR interrupt cause.
 module ura_east
   import ura_pkg::*;
 #(
@@ -44,7 +46,10 @@
 
   // counter increments
   output logic                          count_frames_out,
-  output logic                          count_beats_out
+  output logic                          count_beats_out,
+
+  // a credit returned at the ceiling with no beat leaving, one cycle later
+  output logic                          credit_lost
 );
 
   typedef struct packed {
@@ -105,6 +110,15 @@
     end
   end
 
+  // lost credit: returned while the count is at its ceiling and no beat leaves
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      credit_lost <= 1'b0;
+    end else begin
+      credit_lost <= credit_return && credits == 4'(CREDITS) && !send;
+    end
+  end
+
   // queue, head in entry 0
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/ura_regfile.sv b/rtl/ura_regfile.sv
--- a/rtl/ura_regfile.sv
+++ b/rtl/ura_regfile.sv
@@ -47,7 +47,7 @@
 );
 
   localparam int INDEX_W = $clog2(COUNTERS);
-  localparam logic [31:0] IDENTIFIER = 32'h5552_4103;
+  localparam logic [31:0] IDENTIFIER = 32'h5552_4104;
 
   // pclk registers
   logic [FLOWS-1:0][13:0]      cfg_said;
diff -ru a/tb/lungfish_ura_tb.sv b/tb/lungfish_ura_tb.sv
--- a/tb/lungfish_ura_tb.sv
+++ b/tb/lungfish_ura_tb.sv
@@ -209,13 +209,14 @@
   localparam int CREDIT_SAME_CYCLE = 3;
 
   int credit_mode = CREDIT_PROMPT;
-  int credit_avail = CREDITS;
   bit credit_prev = 0;
+  bit credit_older = 0;
   longint credit_due[$];
   int credit_owed = 0;
   int credit_surplus = 0;
   bit credit_noise = 0;
   longint last_zero_credit = -1;
+  longint last_surplus_cycle = -1;
 
   // +partner_entries=N shrinks the partner's queue, to see the overflow check fail
   int partner_entries = CREDITS;
@@ -227,10 +228,12 @@
 
   // A beat takes an entry of the partner's queue, and each credit in
   // credit_due frees one as it is returned. Surplus credits free nothing.
+  // The beat seen now left two cycles ago, so the model's count is given
+  // the credit returned then.
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      credit_avail = CREDITS;
       credit_prev = 0;
+      credit_older = 0;
       credit_due.delete();
       credit_owed = 0;
       credit_surplus = 0;
@@ -241,7 +244,7 @@
     end else begin
       bit returned;
       returned = blk_credit;
-      if (credit_avail == 0) last_zero_credit = cycle;
+      if (model.credits == 0 && !credit_older) last_zero_credit = cycle;
       if (blk_valid === 1'b1) begin
         assert (partner_queue < partner_entries) partner_checks++;
         else begin
@@ -251,8 +254,6 @@
         partner_queue++;
         beats_seen++;
         beats_since_reset++;
-        if (credit_avail == 0) fail("beat sent without a credit");
-        else credit_avail--;
         case (credit_mode)
           CREDIT_PROMPT: credit_due.push_back(cycle + 1);
           CREDIT_RANDOM: credit_due.push_back(cycle + random_range(12, 1));
@@ -260,7 +261,8 @@
           default: credit_owed++;
         endcase
       end
-      if (credit_prev && credit_avail < CREDITS) credit_avail++;
+      model.east_cycle(cycle, credit_older, blk_valid === 1'b1);
+      credit_older = credit_prev;
       credit_prev = returned;
       credit_due.sort();
       if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
@@ -272,6 +274,7 @@
       end else if (credit_surplus > 0) begin
         credit_surplus--;
         credits_since_reset++;
+        last_surplus_cycle = cycle;
         blk_credit <= 1;
       end else begin
         blk_credit <= 0;
@@ -431,6 +434,7 @@
   bit irq_must_stay_low = 0;
   longint irq_rise_pcycle = -1;
   longint irq_fall_pcycle = -1;
+  longint irq_rises = 0;
   bit irq_seen = 0;
 
   always @(posedge pclk) begin
@@ -441,7 +445,10 @@
       if (irq === 1'b1) fail("irq high during the APB reset");
     end
     if (irq_must_stay_low && irq !== 1'b0) fail("irq raised by a reset alone");
-    if (irq === 1'b1 && !irq_seen) irq_rise_pcycle = pcycle;
+    if (irq === 1'b1 && !irq_seen) begin
+      irq_rise_pcycle = pcycle;
+      irq_rises++;
+    end
     if (irq !== 1'b1 && irq_seen) irq_fall_pcycle = pcycle;
     irq_seen = irq === 1'b1;
   end
@@ -1682,13 +1689,22 @@
       credit_census(3, "credits after returns in beat cycles");
 
       // The count is full, so every credit returned now is lost: one every
-      // other cycle, then a run of back-to-back ones.
-      for (int k = 0; k < CREDITS; k++) begin
-        credit_surplus = 1;
-        wait_cycles(2);
+      // other cycle, then a run of back-to-back ones. Each raises ERROR.
+      begin
+        longint lost = model.credits_lost;
+        clear_irq();
+        for (int k = 0; k < CREDITS; k++) begin
+          credit_surplus = 1;
+          wait_cycles(2);
+        end
+        credit_surplus = CREDITS;
+        wait_cycles(CREDITS + 10);
+        repeat (20) @(negedge pclk);
+        lost = model.credits_lost - lost;
+        $display("credits at the count of %0d: %0d lost", CREDITS, lost);
+        if (lost != 2 * CREDITS) fail($sformatf("credits: the model lost %0d credits of %0d returned at the ceiling", lost, 2 * CREDITS));
+        check_irq("credits lost at the ceiling");
       end
-      credit_surplus = CREDITS;
-      wait_cycles(CREDITS + 10);
       credit_census(3, $sformatf("credits after %0d returned at the count of %0d", 2 * CREDITS, CREDITS));
     end
     context_census();
@@ -3169,6 +3185,316 @@
   endtask
 
   // ------------------------------------------------------------------
+  // lost credits and the identifier (release 3.1)
+
+  // pclk cycles for an interrupt event to reach IRQ_STATUS, with margin
+  localparam int IRQ_SETTLE = 20;
+
+  task automatic settled_status(output bit [31:0] value);
+    repeat (IRQ_SETTLE) @(negedge pclk);
+    reg_read(ADDR_IRQ_STATUS, value);
+  endtask
+
+  function automatic void check_error(string where, bit [31:0] value, bit want);
+    if (value[IRQ_ERROR] != want)
+      fail($sformatf("%s: IRQ_STATUS reads %h, ERROR should be %0d", where, value[3:0], want));
+  endfunction
+
+  function automatic void check_lost(string where, longint earlier, longint want);
+    if (model.credits_lost - earlier != want)
+      fail($sformatf("%s: the model lost %0d credits, expected %0d", where, model.credits_lost - earlier, want));
+  endfunction
+
+  task automatic check_id(string where);
+    bit [31:0] value;
+    reg_read(ADDR_ID, value);
+    if (value !== ID_VALUE) fail($sformatf("%s: ID reads %08h, expected %08h", where, value, ID_VALUE));
+  endtask
+
+  // A 64-byte segment of flow f leaves four beats with credits withheld, the
+  // first at the count of 6. One surplus credit is returned so that the count
+  // acts on it `at` cycles after the segment's start, or none for a negative
+  // `at`. The outcome is 0 when the credit came before the first beat, 1 with
+  // it and 2 after it, and the first beat's cycle is given from the start.
+  task automatic credit_near_beat(int f, int at, output longint beat_at, output int outcome);
+    longint start = cycle + 20;
+    longint beats_before = beats_seen;
+    longint first_beat = -1;
+    longint credit_at;
+    tb_segment s = take(f, 64);
+    credit_mode = CREDIT_WITHHELD;
+    s.start_at = start;
+    send(s);
+
+    // The credit is driven on the edge after it is set and the count acts
+    // on it from the next.
+    if (at >= 0) begin
+      while (cycle < start + at - 1) @(negedge clk_core);
+      credit_surplus = 1;
+    end
+    while (beats_seen - beats_before < 4 && cycle - start < 400) begin
+      @(negedge clk_core);
+      if (first_beat < 0 && beats_seen != beats_before) first_beat = last_beat_cycle - 2;
+    end
+    if (first_beat < 0) begin
+      fail("credit_near_beat: no beat left");
+      first_beat = start;
+    end
+    beat_at = first_beat - start;
+    credit_at = last_surplus_cycle + 1;
+    outcome = credit_at < first_beat ? 0 : (credit_at == first_beat ? 1 : 2);
+    wait_cycles(20);
+  endtask
+
+  task automatic run_credit_loss();
+    bit [31:0] value;
+    longint lost;
+    longint rises;
+    watchdog_limit = cycle + 40000;
+
+    if (run_case("id_after_writes", "ID read after each region-0 register takes a value other than its reset one")) begin
+      bit [11:0] address[4] = '{ADDR_GAP_TIMEOUT, ADDR_GAP_TICK, ADDR_HOLD_LIMIT, ADDR_IRQ_ENABLE};
+      bit [31:0] first[4] = '{32'h11, 32'h0203, 32'h2b, 32'hb};
+      bit [31:0] second[4] = '{32'h6e, 32'hfdfc, 32'h54, 32'h4};
+      bit [31:0] initial_value[4] = '{32'h10, 32'h400, 32'd110, 32'h0};
+      int errors_before = errors;
+      int reads = 1;
+      check_id("id_after_writes, reset values");
+      foreach (address[k]) begin
+        write_reg(address[k], first[k]);
+        check_id($sformatf("id_after_writes, %03h written with %0h", address[k], first[k]));
+        reads++;
+      end
+      foreach (address[k]) begin
+        write_reg(address[k], second[k]);
+        check_id($sformatf("id_after_writes, %03h written with %0h", address[k], second[k]));
+        reads++;
+      end
+      foreach (address[k]) reg_read(address[k], value);
+      foreach (address[k]) write_reg(address[k], initial_value[k]);
+      check_id("id_after_writes, reset values written back");
+      reads++;
+      $display("id_after_writes: ID read %0d times, %0s", reads,
+               errors == errors_before ? $sformatf("each %08h", ID_VALUE) : "with errors");
+    end
+
+    start_flows(0, 4);
+    sync_flows(0, 4);
+
+    if (run_case("lost_at_ceiling", "a credit at the count of 6 with no beat sets ERROR; irq only with IRQ_ENABLE bit 2; write-one-to-clear")) begin
+      longint start;
+      logic irq_others;
+      write_reg(ADDR_IRQ_ENABLE, 4'hb);
+      clear_irq();
+      settled_status(value);
+      check_error("lost_at_ceiling, before the credit", value, 0);
+      lost = model.credits_lost;
+      rises = irq_rises;
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("lost_at_ceiling", value, 1);
+      check_lost("lost_at_ceiling", lost, 1);
+      irq_others = irq;
+      if (irq_rises != rises || irq !== 1'b0) fail("lost_at_ceiling: irq rose with IRQ_ENABLE bit 2 clear");
+      check_id("lost_at_ceiling, ERROR set");
+
+      // the other bits cleared, then ERROR enabled alone
+      write_reg(ADDR_IRQ_STATUS, 4'hb);
+      reg_read(ADDR_IRQ_STATUS, value);
+      check_error("lost_at_ceiling, other bits cleared", value, 1);
+      write_reg(ADDR_IRQ_ENABLE, 4'h4);
+      repeat (2) @(negedge pclk);
+      if (irq !== 1'b1) fail("lost_at_ceiling: irq low with ERROR and IRQ_ENABLE bit 2 set");
+      $display("lost_at_ceiling: ERROR %0d, irq %b with IRQ_ENABLE b, %b with IRQ_ENABLE 4", value[IRQ_ERROR], irq_others, irq);
+
+      write_reg(ADDR_IRQ_STATUS, 4'h4);
+      repeat (2) @(negedge pclk);
+      if (irq !== 1'b0) fail("lost_at_ceiling: irq still high after ERROR was cleared");
+      reg_read(ADDR_IRQ_STATUS, value);
+      check_error("lost_at_ceiling, cleared", value, 0);
+
+      // Once more with the enable already set, for the delay to irq. The
+      // interface gives a few pclk cycles, so we allow ten.
+      rises = irq_rises;
+      start = pcycle;
+      credit_surplus = 1;
+      while (irq_rises == rises && pcycle - start < 60) @(negedge pclk);
+      if (irq_rises == rises) fail("lost_at_ceiling: no irq with IRQ_ENABLE bit 2 set");
+      else begin
+        $display("lost_at_ceiling: irq rose %0d pclk cycles after the credit was returned", irq_rise_pcycle - start);
+        if (irq_rise_pcycle - start > 10) fail($sformatf("lost_at_ceiling: irq rose %0d pclk cycles after the credit", irq_rise_pcycle - start));
+      end
+      settled_status(value);
+      check_error("lost_at_ceiling, enabled", value, 1);
+      write_reg(ADDR_IRQ_STATUS, 4'h4);
+      settled_status(value);
+      check_error("lost_at_ceiling, cleared again", value, 0);
+    end
+
+    if (run_case("credit_with_beat", "a credit at the count of 6 in the cycles around the first beat that leaves at 6: lost only with no beat")) begin
+      int seen[3];
+      int outcome;
+      longint beat_at;
+      longint offset;
+      string outcome_name[3] = '{"before the beat, lost", "with the beat, taken", "after the beat, counted"};
+      restart_flow(1, 100);
+      restart_flow(2, 300);
+      streams[1].stream.delete();
+      streams[1].starts.delete();
+      streams[1].add_frame(FRAME_CLEAR, 60000);
+      send(take(1, 64));
+      settle();
+      clear_irq();
+
+      // first beat's cycle without a credit, then credits around it and
+      // with the second beat, at the count of 5
+      credit_near_beat(1, -1, offset, outcome);
+      release_credits();
+      settle();
+      for (int d = -2; d <= 4; d++) begin
+        if (d == 3) continue;
+        lost = model.credits_lost;
+        credit_near_beat(1, offset + d, beat_at, outcome);
+        seen[outcome]++;
+        settled_status(value);
+        check_error($sformatf("credit_with_beat, credit %0d cycles from the beat", d), value, outcome == 0);
+        check_lost($sformatf("credit_with_beat, credit %0d cycles from the beat", d), lost, outcome == 0);
+        $display("credit_with_beat: credit %0d cycles from the first beat (%s), ERROR %0d", int'(offset + d - beat_at),
+                 outcome_name[outcome], value[IRQ_ERROR]);
+
+        // A credit that was not lost stands for the beat's own.
+        if (outcome != 0) begin
+          credit_owed--;
+          partner_queue--;
+        end
+        release_credits();
+        while (credit_due.size() > 0) @(negedge clk_core);
+        wait_cycles(4);
+        settle();
+        if (model.credits != CREDITS) fail($sformatf("credit_with_beat: the model's count ends at %0d", model.credits));
+        clear_irq();
+      end
+      if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
+        fail($sformatf("credit_with_beat: %0d credits before the beat, %0d with it, %0d after it", seen[0], seen[1], seen[2]));
+      credit_census(2, "credits after the sweep around the first beat");
+    end
+
+    if (run_case("back_to_back", "credits at the count of 6 in four consecutive cycles: one ERROR, one irq, one clear")) begin
+      write_reg(ADDR_IRQ_ENABLE, 4'h4);
+      clear_irq();
+      lost = model.credits_lost;
+      rises = irq_rises;
+      credit_surplus = 4;
+      settled_status(value);
+      check_error("back_to_back", value, 1);
+      check_lost("back_to_back", lost, 4);
+      if (irq_rises - rises != 1) fail($sformatf("back_to_back: irq rose %0d times for four lost credits", irq_rises - rises));
+      write_reg(ADDR_IRQ_STATUS, 4'h4);
+      settled_status(value);
+      check_error("back_to_back, cleared", value, 0);
+      if (irq !== 1'b0) fail("back_to_back: irq high after one clear");
+      $display("back_to_back: %0d credits lost, irq rose %0d times, ERROR %0d after one clear", model.credits_lost - lost,
+               irq_rises - rises, value[IRQ_ERROR]);
+      credit_census(2, "credits after four lost back to back");
+    end
+
+    if (run_case("pending_event", "a lost credit and a framing error while ERROR is set: it stays set and one clear clears it")) begin
+      clear_irq();
+      rises = irq_rises;
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("pending_event, first credit", value, 1);
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("pending_event, second credit", value, 1);
+      send(stray_word());
+      settled_status(value);
+      check_error("pending_event, framing error", value, 1);
+      if (irq_rises - rises != 1) fail($sformatf("pending_event: irq rose %0d times", irq_rises - rises));
+      write_reg(ADDR_IRQ_STATUS, 4'h4);
+      settled_status(value);
+      check_error("pending_event, cleared", value, 0);
+      $display("pending_event: ERROR held over two more events, irq rose %0d times, cleared by one write", irq_rises - rises);
+    end
+
+    if (run_case("core_reset_credits", "credits during a core reset and its synchronizer are ignored, one right after is lost, the reset keeps IRQ_STATUS")) begin
+      clear_irq();
+      lost = model.credits_lost;
+
+      // blk_credit high through the reset and for the first edge after it
+      irq_must_stay_low = 1;
+      credit_noise = 1;
+      core_reset(3, 1);
+      credit_noise = 0;
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("core_reset_credits, during the reset", value, 0);
+      check_lost("core_reset_credits, during the reset", lost, 0);
+      irq_must_stay_low = 0;
+      $display("core_reset_credits: credits during the reset and its synchronizer, ERROR %0d", value[IRQ_ERROR]);
+
+      // the first credit that the count takes after a reset
+      core_reset(3, 1);
+      @(negedge clk_core);
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("core_reset_credits, right after the reset", value, 1);
+      check_lost("core_reset_credits, right after the reset", lost, 1);
+      $display("core_reset_credits: first credit after the reset, ERROR %0d", value[IRQ_ERROR]);
+
+      // ERROR set before a core reset stays set
+      wait_cycles(50);
+      core_reset(3, 1);
+      settled_status(value);
+      check_error("core_reset_credits, ERROR across a reset", value, 1);
+      $display("core_reset_credits: ERROR %0d after a core reset with it set", value[IRQ_ERROR]);
+      clear_irq();
+      for (int f = 1; f <= 2; f++) restart_flow(f, 400 * f);
+      credit_census(2, "credits after a credit lost right after a core reset");
+    end
+
+    if (run_case("apb_reset_pending", "presetn alone with ERROR from a lost credit set, on its way, or during the reset: not reported")) begin
+      int errors_before = errors;
+      write_reg(ADDR_IRQ_ENABLE, 4'h4);
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("apb_reset_pending, before the reset", value, 1);
+      apb_reset(3);
+      irq_must_stay_low = 1;
+      for (int f = 0; f < 4; f++) wait_not_busy(f);
+      settled_status(value);
+      check_error("apb_reset_pending, set before the reset", value, 0);
+
+      // a lost credit k pclk cycles ahead of the reset, and one during it
+      for (int k = 0; k < 6; k++) begin
+        credit_surplus = 1;
+        repeat (k) @(negedge pclk);
+        fork
+          apb_reset(4);
+          begin
+            wait (presetn === 1'b0);
+            @(negedge clk_core);
+            credit_surplus = 1;
+            wait_cycles(2);
+            if (presetn !== 1'b0) fail("apb_reset_pending: the credit was not lost inside the reset");
+          end
+        join
+        settled_status(value);
+        check_error($sformatf("apb_reset_pending, credits %0d pclk cycles ahead of the reset and during it", k), value, 0);
+      end
+      irq_must_stay_low = 0;
+      $display("apb_reset_pending: ERROR %0sreported after 7 APB resets", errors == errors_before ? "never " : "");
+
+      // reported again once the reset is over
+      wait_cycles(60);
+      credit_surplus = 1;
+      settled_status(value);
+      check_error("apb_reset_pending, after the resets", value, 1);
+      clear_irq();
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // run selection
 
   initial begin
@@ -3197,10 +3523,21 @@
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "both_resets": run_both_resets();
-      "findings": run_findings();
+      "findings": begin
+        run_findings();
+        slot_census();
+
+        // lost credits, from a fresh start
+        power_on_reset();
+        run_credit_loss();
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
-    if (test_name != "workload" && test_name != "short") slot_census();
+    if (!(test_name inside {"workload", "short", "findings"})) slot_census();
+
+    // ERROR from lost credits must be foreseen in every run
+    settle();
+    check_irq("end of run");
     finish_run();
   end
 
diff -ru a/tb/ura_ref_model.sv b/tb/ura_ref_model.sv
--- a/tb/ura_ref_model.sv
+++ b/tb/ura_ref_model.sv
@@ -43,7 +43,7 @@
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h014;
   localparam bit [11:0] ADDR_FLOW_CFG = 12'h400;
   localparam bit [11:0] ADDR_COUNTER = 12'h800;
-  localparam bit [31:0] ID_VALUE = 32'h5552_4103;
+  localparam bit [31:0] ID_VALUE = 32'h5552_4104;
 
   // output credits after a core reset, and their ceiling
   localparam int CREDITS = 6;
@@ -243,6 +243,11 @@
     longint irq_last_event[4];
     longint irq_uncertain_until = -1;
 
+    // credit count at the east port
+    int credits = CREDITS;
+    longint credits_lost;
+    longint credits_counted_from;
+
     // counters
     longint count[COUNTERS];
     longint keyseq_changes;
@@ -342,6 +347,25 @@
       endcase
     endfunction
 
+    // One cycle of the credit count: the credit returned at the start of the
+    // cycle and the beat sent in it. The bench calls this two cycles late,
+    // when it has seen the beat, so t is two cycles after the cycle acted on.
+    function void east_cycle(longint t, bit returned, bit beat);
+      now = t;
+      if (t < credits_counted_from) returned = 0;
+      if (beat) begin
+        if (credits == 0 && !returned) error($sformatf("beat at cycle %0d sent without a credit", t));
+        else credits = credits - 1 + returned;
+      end else if (returned) begin
+        if (credits == CREDITS) begin
+          credits_lost++;
+          raise(IRQ_ERROR);
+        end else begin
+          credits++;
+        end
+      end
+    endfunction
+
     // events close to an APB reset may or may not be reported
     function void raise(int cause);
       irq_status[cause] = 1;
@@ -867,6 +891,8 @@
         hist_value[i].push_back(0);
       end
       keyseq_changes = 0;
+      credits = CREDITS;
+      credits_counted_from = 64'h7fff_ffff_ffff_ffff;
       held_total = 0;
       released_unconfirmed.delete();
       reader_q.delete();
@@ -879,6 +905,11 @@
     // core reset released: enabled flows are taken up again
     function void core_release(longint t);
       now = t;
+
+      // The reset synchronizer releases the count on the second edge, so the
+      // first credit it takes is the one sampled on the third. east_cycle
+      // sees that credit two cycles later still.
+      credits_counted_from = t + 4;
       for (int f = 0; f < FLOWS; f++) begin
         if (cfg_enable[f]) begin
           enable_flow(f, t, ENABLE_BLACKOUT);
