--- a/rtl/top/hemera_top_registers.sv
+++ b/rtl/top/hemera_top_registers.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDR_STATUS      = 8'h0C;
   localparam logic [7:0] ADDR_REVISION    = 8'h0D;
 
-  localparam logic [7:0] REVISION = 8'h21;
+  localparam logic [7:0] REVISION = 8'h22;
 
   localparam logic [28:0] PULSE_DEFAULT = {5'd15, 24'd0};
 
