--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -30,8 +30,8 @@
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
-  // Release 2.1
-  localparam logic [7:0] REVISION_VALUE = 8'h21;
+  // Release 3.0
+  localparam logic [7:0] REVISION_VALUE = 8'h30;
 
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
