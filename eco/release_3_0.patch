diff --git a/rtl/ura_pkg.sv b/rtl/ura_pkg.sv
index 933ce19..140c393 100644
--- a/rtl/ura_pkg.sv
+++ b/rtl/ura_pkg.sv
@@ -2,7 +2,7 @@
 package ura_pkg;
 
   // bonded flows tracked (accepted 40 to 64)
-  parameter int FLOWS = 48;
+  parameter int FLOWS = 64;
   parameter int FLOW_W = 6;
 
   // A flow index past the last flow is refused at the intake and never
diff --git a/rtl/ura_regfile.sv b/rtl/ura_regfile.sv
index 495cc3d..316cc6e 100644
--- a/rtl/ura_regfile.sv
+++ b/rtl/ura_regfile.sv
@@ -47,7 +47,7 @@ module ura_regfile
 );
 
   localparam int INDEX_W = $clog2(COUNTERS);
-  localparam logic [31:0] IDENTIFIER = 32'h5552_4102;
+  localparam logic [31:0] IDENTIFIER = 32'h5552_4103;
 
   // pclk registers
   logic [FLOWS-1:0][13:0]      cfg_said;
diff --git a/tb/ura_ref_model.sv b/tb/ura_ref_model.sv
index 34b3da9..9b90c7b 100644
--- a/tb/ura_ref_model.sv
+++ b/tb/ura_ref_model.sv
@@ -43,7 +43,7 @@ package ura_ref_pkg;
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h014;
   localparam bit [11:0] ADDR_FLOW_CFG = 12'h400;
   localparam bit [11:0] ADDR_COUNTER = 12'h800;
-  localparam bit [31:0] ID_VALUE = 32'h5552_4102;
+  localparam bit [31:0] ID_VALUE = 32'h5552_4103;
 
   // output credits after a core reset, and their ceiling
   localparam int CREDITS = 6;
