--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -30,8 +30,8 @@
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
-  // Release 1.1
-  localparam logic [7:0] REVISION_VALUE = 8'h11;
+  // Release 1.2
+  localparam logic [7:0] REVISION_VALUE = 8'h12;
 
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
@@ -1329,6 +1329,8 @@
             flag($sformatf("read of node %0d address %02x not served", node, base + f));
           if (!mapped && reply_status[f][0])
             flag($sformatf("read of unmapped node %0d address %02x served", node, base + f));
+          if (node == 0 && base + f == 13 && reply_status[f][0] && reply_data[f] !== REVISION_VALUE)
+            flag($sformatf("sweep read of REVISION returns %02x, expected %02x", reply_data[f], REVISION_VALUE));
         end
         ring_release();
       end
@@ -2005,7 +2007,7 @@
     // Value after power-up
     errors_before = errors;
     check_revision("after power-up");
-    if (errors == errors_before) note("REVISION reads 11 after power-up");
+    if (errors == errors_before) note($sformatf("REVISION reads %02x after power-up", REVISION_VALUE));
 
     // Writes pass unserved and leave the value
     written[0] = 8'h00;
