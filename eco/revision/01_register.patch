--- /dev/null
+++ b/rtl/common/hemera_tie.sv
@@ -0,0 +1,18 @@
+// Tie cells
+
+module hemera_tie (
+  output logic high,
+  output logic low
+);
+
+  // Keep both ties, used or not, so that a metal change can move any bit
+  // that they drive from one level to the other.
+  (* keep *) sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  (* keep *) sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+endmodule
--- a/rtl/top/hemera_top_registers.sv
+++ b/rtl/top/hemera_top_registers.sv
@@ -27,6 +27,9 @@
   localparam logic [7:0] ADDR_LOAD_ADDR1  = 8'h0A;
   localparam logic [7:0] ADDR_LOAD_APPLY  = 8'h0B;
   localparam logic [7:0] ADDR_STATUS      = 8'h0C;
+  localparam logic [7:0] ADDR_REVISION    = 8'h0D;
+
+  localparam logic [7:0] REVISION = 8'h11;
 
   localparam logic [28:0] PULSE_DEFAULT = {5'd15, 24'd0};
 
@@ -56,6 +59,10 @@
   logic [28:0] pulse_start_data;
   logic        load_start;
 
+  logic        revision_high;
+  logic        revision_low;
+  logic [7:0]  revision;
+
   hemera_ring_node u_node (
     .clk        (ring_clk),
     .rst_n      (ring_rst_n),
@@ -72,6 +79,16 @@
     .reg_served (reg_served)
   );
 
+  // take each revision bit from its tie cell
+  hemera_tie u_revision_tie (
+    .high (revision_high),
+    .low  (revision_low)
+  );
+
+  for (genvar index = 0; index < 8; index++) begin : g_revision
+    assign revision[index] = REVISION[index] ? revision_high : revision_low;
+  end
+
   // decode the register map
   always_comb begin
     mapped = 1'b1;
@@ -109,6 +126,10 @@
         reg_rdata = {5'd0, ready_ring, load_pending, pulse_pending};
         writable = 1'b0;
       end
+      ADDR_REVISION: begin
+        reg_rdata = revision;
+        writable = 1'b0;
+      end
       default: begin
         mapped = 1'b0;
       end
