--- a/rtl/common/hemera_set_transfer.sv
+++ b/rtl/common/hemera_set_transfer.sv
@@ -9,7 +9,7 @@
   input  logic [WIDTH-1:0] data,
   output logic             pending,
   input  logic             clk,
-  input  logic             rst_n,
+  input  logic             rst_sample_n,
   output logic             valid,
   output logic [WIDTH-1:0] q
 );
@@ -17,6 +17,7 @@
   logic [WIDTH-1:0] held;
   logic             request;
   logic             ack_ring;
+  logic             meta;
   logic             request_core;
   logic             ack;
 
@@ -50,15 +51,18 @@
   assign pending = request | ack_ring;
 
   // core side capture
-  hemera_sync u_sync_request (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (request),
-    .q     (request_core)
-  );
+  // The core side resets from the sampled reset, so all of its flops clear at
+  // one clock edge. Cleared one by one on the reset tree, they could raise
+  // valid with a torn word, and the slice would write that word to the tap
+  // memory, which keeps its contents through the reset. The request
+  // synchronizer has no reset at all, so its first stage feeds only the second.
+  always_ff @(posedge clk) begin
+    meta <= request;
+    request_core <= meta;
+  end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (!rst_sample_n) begin
       ack <= 1'b0;
       valid <= 1'b0;
       q <= '0;
--- a/rtl/slice/hemera_slice.sv
+++ b/rtl/slice/hemera_slice.sv
@@ -113,31 +113,33 @@
 
   // accumulate contributions
   hemera_slice_accumulator u_accumulator (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .test_mode   (test_mode),
-    .slice_id    (slice_id),
-    .bcast_valid (bcast_valid),
-    .bcast_bin   (bcast_bin),
-    .bcast_data  (bcast_data),
-    .bcast_end   (bcast_end),
-    .acc_bank    (acc_bank),
-    .read_req    (acc_read_req),
-    .read_addr   (acc_read_addr),
-    .read_data_a (bank_port_a_rdata[0]),
-    .read_data_b (bank_port_a_rdata[1]),
-    .write_req   (acc_write_req),
-    .write_addr  (acc_write_addr),
-    .write_data  (acc_write_data),
-    .end_valid   (end_valid),
-    .end_bank    (end_bank),
-    .end_shift   (end_shift)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .rst_sample_n (core_rst_sample_n),
+    .test_mode    (test_mode),
+    .slice_id     (slice_id),
+    .bcast_valid  (bcast_valid),
+    .bcast_bin    (bcast_bin),
+    .bcast_data   (bcast_data),
+    .bcast_end    (bcast_end),
+    .acc_bank     (acc_bank),
+    .read_req     (acc_read_req),
+    .read_addr    (acc_read_addr),
+    .read_data_a  (bank_port_a_rdata[0]),
+    .read_data_b  (bank_port_a_rdata[1]),
+    .write_req    (acc_write_req),
+    .write_addr   (acc_write_addr),
+    .write_data   (acc_write_data),
+    .end_valid    (end_valid),
+    .end_bank     (end_bank),
+    .end_shift    (end_shift)
   );
 
   // track bank use
   hemera_slice_bank_control u_bank_control (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .rst_sample_n  (core_rst_sample_n),
     .acc_bank      (acc_bank),
     .end_valid     (end_valid),
     .end_bank      (end_bank),
@@ -221,7 +223,7 @@
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_sync_rst_n),
     .clk            (clk),
-    .rst_n          (core_rst_n),
+    .rst_sample_n   (core_rst_sample_n),
     .slice_id       (slice_id),
     .ring_in_data   (ring_in_data),
     .ring_in_start  (ring_in_start),
--- a/rtl/slice/hemera_slice_accumulator.sv
+++ b/rtl/slice/hemera_slice_accumulator.sv
@@ -3,6 +3,7 @@
 module hemera_slice_accumulator (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_sample_n,
   input  logic        test_mode,
   input  logic [1:0]  slice_id,
   input  logic        bcast_valid,
@@ -117,12 +118,22 @@
   assign same_as_2 = hit_2 & (bank_2 == bank_1) & (word_2 == word_1);
   assign same_as_sum_1 = sum_valid_1 & (sum_bank_1 == bank_1) & (sum_word_1 == word_1);
 
+  // The end marks set the bank states, which reach the tap memory, so they
+  // reset from the sampled reset.
+  always_ff @(posedge clk) begin
+    if (!rst_sample_n) begin
+      end_1 <= 1'b0;
+      end_2 <= 1'b0;
+    end else begin
+      end_1 <= in_end;
+      end_2 <= end_1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hit_1 <= 1'b0;
-      end_1 <= 1'b0;
       hit_2 <= 1'b0;
-      end_2 <= 1'b0;
       take_sum_1 <= 1'b0;
       take_sum_2 <= 1'b0;
       take_bank_a <= 1'b0;
@@ -130,9 +141,7 @@
       sum_valid_1 <= 1'b0;
     end else begin
       hit_1 <= hit_0;
-      end_1 <= in_end;
       hit_2 <= hit_1;
-      end_2 <= end_1;
       take_sum_1 <= same_as_2;
       take_sum_2 <= ~same_as_2 & same_as_sum_1;
       take_bank_a <= ~same_as_2 & ~same_as_sum_1 & ~bank_1;
--- a/rtl/slice/hemera_slice_bank_control.sv
+++ b/rtl/slice/hemera_slice_bank_control.sv
@@ -3,6 +3,7 @@
 module hemera_slice_bank_control (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       rst_sample_n,
   input  logic       acc_bank,
   input  logic       end_valid,
   input  logic       end_bank,
@@ -48,8 +49,10 @@
                            & (~clear_low | (clear_addr[bank] < read_count[bank]));
     assign bank_released[bank] = bank_drain[bank] & clear_done & left_seen;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-      if (!rst_n) begin
+    // The bank states reach the tap memory through the convolver's start, so
+    // they reset synchronously, from the sampled reset.
+    always_ff @(posedge clk) begin
+      if (!rst_sample_n) begin
         state[bank] <= FREE;
         clear_addr[bank] <= '0;
         clear_low <= 1'b0;
--- a/rtl/slice/hemera_slice_convolver.sv
+++ b/rtl/slice/hemera_slice_convolver.sv
@@ -302,8 +302,10 @@
 
   assign turn_shift = line_shift[out_bank];
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The last write-back ends the line, and through the bank states it reaches
+  // the tap memory, so these reset from the sampled reset.
+  always_ff @(posedge clk) begin
+    if (!rst_sample_n) begin
       write_valid <= 1'b0;
       write_keep <= 1'b0;
     end else begin
--- a/rtl/slice/hemera_slice_registers.sv
+++ b/rtl/slice/hemera_slice_registers.sv
@@ -4,7 +4,7 @@
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        clk,
-  input  logic        rst_n,
+  input  logic        rst_sample_n,
   input  logic [1:0]  slice_id,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_start,
@@ -122,17 +122,17 @@
 
   // move index and word to the core
   hemera_set_transfer #(
-    .WIDTH (38)
+    .WIDTH        (38)
   ) u_transfer (
-    .ring_clk   (ring_clk),
-    .ring_rst_n (ring_rst_n),
-    .start      (apply),
-    .data       ({index, tap_byte[3], tap_byte[2], tap_byte[1], tap_byte[0]}),
-    .pending    (transfer_pending),
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .valid      (tap_valid),
-    .q          ({tap_index, tap_word})
+    .ring_clk     (ring_clk),
+    .ring_rst_n   (ring_rst_n),
+    .start        (apply),
+    .data         ({index, tap_byte[3], tap_byte[2], tap_byte[1], tap_byte[0]}),
+    .pending      (transfer_pending),
+    .clk          (clk),
+    .rst_sample_n (rst_sample_n),
+    .valid        (tap_valid),
+    .q            ({tap_index, tap_word})
   );
 
 endmodule
--- a/rtl/top/hemera.sv
+++ b/rtl/top/hemera.sv
@@ -264,7 +264,7 @@
     .ring_clk        (ring_clk),
     .ring_rst_n      (ring_rst_sync_n),
     .clk             (clk),
-    .rst_n           (core_rst_n),
+    .rst_sample_n    (core_rst_sample_n),
     .ring_in_data    (ring_in_data),
     .ring_in_start   (ring_in_start),
     .ring_out_data   (ring_data[0]),
--- a/rtl/top/hemera_top_registers.sv
+++ b/rtl/top/hemera_top_registers.sv
@@ -4,7 +4,7 @@
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        clk,
-  input  logic        rst_n,
+  input  logic        rst_sample_n,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_start,
   output logic [7:0]  ring_out_data,
@@ -214,34 +214,34 @@
   );
 
   hemera_set_transfer #(
-    .WIDTH (29)
+    .WIDTH        (29)
   ) u_transfer_pulse (
-    .ring_clk   (ring_clk),
-    .ring_rst_n (ring_rst_n),
-    .start      (pulse_start),
-    .data       (pulse_start_data),
-    .pending    (pulse_pending),
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .valid      (pulse_set_valid),
-    .q          (pulse_set)
+    .ring_clk     (ring_clk),
+    .ring_rst_n   (ring_rst_n),
+    .start        (pulse_start),
+    .data         (pulse_start_data),
+    .pending      (pulse_pending),
+    .clk          (clk),
+    .rst_sample_n (rst_sample_n),
+    .valid        (pulse_set_valid),
+    .q            (pulse_set)
   );
 
   // start load set transfers
   assign load_start = write_enable & (reg_addr == ADDR_LOAD_APPLY);
 
   hemera_set_transfer #(
-    .WIDTH (13)
+    .WIDTH        (13)
   ) u_transfer_load (
-    .ring_clk   (ring_clk),
-    .ring_rst_n (ring_rst_n),
-    .start      (load_start),
-    .data       ({target_stage, address_stage}),
-    .pending    (load_pending),
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .valid      (load_set_valid),
-    .q          (load_set)
+    .ring_clk     (ring_clk),
+    .ring_rst_n   (ring_rst_n),
+    .start        (load_start),
+    .data         ({target_stage, address_stage}),
+    .pending      (load_pending),
+    .clk          (clk),
+    .rst_sample_n (rst_sample_n),
+    .valid        (load_set_valid),
+    .q            (load_set)
   );
 
 endmodule
