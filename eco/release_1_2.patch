diff --git a/rtl/lungfish_ura.sv b/rtl/lungfish_ura.sv
--- a/rtl/lungfish_ura.sv
+++ b/rtl/lungfish_ura.sv
@@ -317,6 +317,7 @@
   ura_descriptors u_descriptors (
     .clk              (clk_core),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .push_valid       (seq_push_valid),
     .push_flush       (seq_push_flush),
     .push_flow        (seq_push_flow),
@@ -378,6 +379,7 @@
   ) u_payload (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
     .free_slot         (free_slot),
     .free_slot_valid   (free_slot_valid),
     .free_slot_spare   (free_slot_spare),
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
@@ -225,6 +226,8 @@
 
   ura_sram_256x32 u_memory (
     .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_mask    (4'hf),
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
@@ -93,6 +94,8 @@
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     ura_sram_256x32 u_bank (
       .clk           (clk),
+      .rst_n         (rst_n),
+      .scan_en       (scan_en),
       .write_enable  (bank_write && bank_write_word[2:0] == 3'(bank)),
       .write_address ({bank_write_slot, bank_write_word[3]}),
       .write_mask    (4'hF),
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
