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
