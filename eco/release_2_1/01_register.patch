--- a/rtl/common/hemera_ring_node.sv
+++ b/rtl/common/hemera_ring_node.sv
@@ -13,7 +13,8 @@
   output logic [7:0] reg_wdata,
   output logic       reg_strobe,
   input  logic [7:0] reg_rdata,
-  input  logic       reg_served
+  input  logic       reg_served,
+  input  logic       reg_mapped
 );
 
   localparam logic [2:0] IDLE_INDEX = 3'd4;
@@ -67,10 +68,17 @@
   end
 
   // replace read data and mark status
+  // Release 2.1: a frame to this node whose address the node does not
+  // implement leaves with status bit [1] set. frame_match (from byte 0) and
+  // reg_addr (from byte 1) hold until the next frame's bytes 0 and 1, and a
+  // frame start in byte 3's place gives byte_index 0, so nothing is marked.
   logic replace;
+  logic unmapped;
 
   assign replace = reg_strobe & reg_served & ~reg_write;
-  assign forward_data[7:1] = replace ? reg_rdata[7:1] : in_data[7:1];
+  assign unmapped = (byte_index == 3'd3) & frame_match & ~reg_mapped;
+  assign forward_data[7:2] = replace ? reg_rdata[7:2] : in_data[7:2];
+  assign forward_data[1] = replace ? reg_rdata[1] : in_data[1] | unmapped;
   assign forward_data[0] = replace ? reg_rdata[0] : in_data[0] | ((byte_index == 3'd3) & frame_served);
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/slice/hemera_slice_registers.sv
+++ b/rtl/slice/hemera_slice_registers.sv
@@ -30,6 +30,7 @@
   logic       reg_strobe;
   logic [7:0] reg_rdata;
   logic       reg_served;
+  logic       reg_mapped;
   logic [5:0] index;
   logic [7:0] tap_byte [4];
   logic       transfer_pending;
@@ -51,7 +52,8 @@
     .reg_wdata  (reg_wdata),
     .reg_strobe (reg_strobe),
     .reg_rdata  (reg_rdata),
-    .reg_served (reg_served)
+    .reg_served (reg_served),
+    .reg_mapped (reg_mapped)
   );
 
   // A tap stays pending until the core has written it, so a second apply
@@ -71,6 +73,7 @@
   always_comb begin
     reg_rdata = 8'h00;
     reg_served = 1'b0;
+    reg_mapped = 1'b1;
     case (reg_addr)
       ADDR_TAP_INDEX: begin
         reg_rdata = {2'b00, index};
@@ -89,6 +92,7 @@
       end
       default: begin
         reg_served = 1'b0;
+        reg_mapped = 1'b0;
       end
     endcase
   end
--- a/rtl/top/hemera_top_registers.sv
+++ b/rtl/top/hemera_top_registers.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDR_STATUS      = 8'h0C;
   localparam logic [7:0] ADDR_REVISION    = 8'h0D;
 
-  localparam logic [7:0] REVISION = 8'h20;
+  localparam logic [7:0] REVISION = 8'h21;
 
   localparam logic [28:0] PULSE_DEFAULT = {5'd15, 24'd0};
 
@@ -76,7 +76,8 @@
     .reg_wdata  (reg_wdata),
     .reg_strobe (reg_strobe),
     .reg_rdata  (reg_rdata),
-    .reg_served (reg_served)
+    .reg_served (reg_served),
+    .reg_mapped (mapped)
   );
 
   // take each revision bit from its tie cell
