--- a/rtl/sram/hemera_sram_1p_1024x64.sv
+++ b/rtl/sram/hemera_sram_1p_1024x64.sv
@@ -11,21 +11,18 @@
 );
 
   logic [9:0]  addr_q;
-  logic [63:0] wdata_q;
   logic        men_q;
   logic        wen_q;
   logic        ren_q;
 
-  // register address and data
-  // No reset here: an asynchronous reset must never move the address or
-  // data inside the macro's setup window.
+  // register the address
+  // No reset here: an asynchronous reset must never move the address inside
+  // the macro's setup window. The write data comes registered from the top,
+  // one register for all four banks, in the cycle after the request.
   always_ff @(posedge clk) begin
     if (req) begin
       addr_q <= addr;
     end
-    if (req & write) begin
-      wdata_q <= wdata;
-    end
   end
 
   // register the enables, cleared from the sampled reset
@@ -47,7 +44,7 @@
     .A_WEN       (wen_q),
     .A_REN       (ren_q),
     .A_ADDR      (addr_q),
-    .A_DIN       (wdata_q),
+    .A_DIN       (wdata),
     .A_DLY       (1'b1),
     .A_DOUT      (rdata),
     .A_BM        ({64{1'b1}}),
--- a/rtl/sram/hemera_sram_1p_256x32.sv
+++ b/rtl/sram/hemera_sram_1p_256x32.sv
@@ -11,21 +11,18 @@
 );
 
   logic [7:0]  addr_q;
-  logic [31:0] wdata_q;
   logic        men_q;
   logic        wen_q;
   logic        ren_q;
 
-  // register address and data
-  // No reset here: an asynchronous reset must never move the address or
-  // data inside the macro's setup window.
+  // register the address
+  // No reset here: an asynchronous reset must never move the address inside
+  // the macro's setup window. The write data comes registered from the top,
+  // in the cycle after the request.
   always_ff @(posedge clk) begin
     if (req) begin
       addr_q <= addr;
     end
-    if (req & write) begin
-      wdata_q <= wdata;
-    end
   end
 
   // register the enables, cleared from the sampled reset
@@ -47,7 +44,7 @@
     .A_WEN       (wen_q),
     .A_REN       (ren_q),
     .A_ADDR      (addr_q),
-    .A_DIN       (wdata_q),
+    .A_DIN       (wdata),
     .A_DLY       (1'b1),
     .A_DOUT      (rdata),
     .A_BM        ({32{1'b1}}),
--- a/rtl/top/hemera.sv
+++ b/rtl/top/hemera.sv
@@ -59,6 +59,7 @@
   logic [3:0]       bank_req;
   logic [3:0]       bank_write;
   logic [9:0]       bank_addr;
+  logic [63:0]      memory_wdata;
   logic [3:0][63:0] bank_rdata;
   logic             lookup_req;
   logic [7:0]       lookup_addr;
@@ -163,13 +164,22 @@
 
   assign bank_addr = read_valid ? read_index[9:0] : write_addr[9:0];
 
+  // register the write data once for the banks and the table
+  // No reset, as in the memory wrappers. A memory reads its data pins only
+  // in the cycle of its own write, so one register serves all five.
+  always_ff @(posedge clk) begin
+    if (bank_write[0] | table_write) begin
+      memory_wdata <= write_data;
+    end
+  end
+
   hemera_sram_1p_1024x64 u_bank0 (
     .clk          (clk),
     .rst_sample_n (core_rst_sample_n),
     .req          (bank_req[0]),
     .write        (bank_write[0]),
     .addr         (bank_addr),
-    .wdata        (write_data),
+    .wdata        (memory_wdata),
     .rdata        (bank_rdata[0])
   );
 
@@ -179,7 +189,7 @@
     .req          (bank_req[1]),
     .write        (bank_write[1]),
     .addr         (bank_addr),
-    .wdata        (write_data),
+    .wdata        (memory_wdata),
     .rdata        (bank_rdata[1])
   );
 
@@ -189,7 +199,7 @@
     .req          (bank_req[2]),
     .write        (bank_write[2]),
     .addr         (bank_addr),
-    .wdata        (write_data),
+    .wdata        (memory_wdata),
     .rdata        (bank_rdata[2])
   );
 
@@ -199,7 +209,7 @@
     .req          (bank_req[3]),
     .write        (bank_write[3]),
     .addr         (bank_addr),
-    .wdata        (write_data),
+    .wdata        (memory_wdata),
     .rdata        (bank_rdata[3])
   );
 
@@ -214,7 +224,7 @@
     .req          (table_req),
     .write        (table_write),
     .addr         (table_addr),
-    .wdata        (write_data[63:32]),
+    .wdata        (memory_wdata[63:32]),
     .rdata        (table_rdata)
   );
 
