--- a/rtl/slice/hemera_slice_convolver.sv
+++ b/rtl/slice/hemera_slice_convolver.sv
@@ -132,9 +132,9 @@
   // align control with the read data
   logic [3:1] sample_flag;
   logic [3:1] bank_flag;
-  logic [5:1] mac_flag;
-  logic [5:1] first_flag;
-  logic [5:1] last_flag;
+  logic [4:1] mac_flag;
+  logic [4:1] first_flag;
+  logic [4:1] last_flag;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -146,9 +146,9 @@
     end else begin
       sample_flag <= {sample_flag[2:1], active};
       bank_flag <= {bank_flag[2:1], line_bank};
-      mac_flag <= {mac_flag[4:1], tap_step};
-      first_flag <= {first_flag[4:1], active & (step == 7'(LANES - 1))};
-      last_flag <= {last_flag[4:1], active & (step == 7'(LAST_STEP))};
+      mac_flag <= {mac_flag[3:1], tap_step};
+      first_flag <= {first_flag[3:1], active & (step == 7'(LANES - 1))};
+      last_flag <= {last_flag[3:1], active & (step == 7'(LAST_STEP))};
     end
   end
 
@@ -183,7 +183,7 @@
 
   hemera_clock_gate u_cg_lanes (
     .clk       (clk),
-    .enable    (sample_flag[3] | mac_flag[4] | mac_flag[5]),
+    .enable    (sample_flag[3] | mac_flag[4]),
     .test_mode (test_mode),
     .gclk      (lane_clk)
   );
@@ -232,8 +232,8 @@
       .sample       (lane_sample[lane]),
       .tap_digits_i (tap_digits_i),
       .tap_digits_q (tap_digits_q),
-      .accumulate   (mac_flag[5]),
-      .first        (first_flag[5]),
+      .accumulate   (mac_flag[4]),
+      .first        (first_flag[4]),
       .rounding     (rounding),
       .total_i      (lane_total_i[lane]),
       .total_q      (lane_total_q[lane])
@@ -254,7 +254,7 @@
     if (!rst_n) begin
       lane_turn[0] <= 1'b0;
     end else begin
-      lane_turn[0] <= mac_flag[5] & last_flag[5];
+      lane_turn[0] <= mac_flag[4] & last_flag[4];
     end
   end
 
--- a/rtl/slice/hemera_slice_mac_lane.sv
+++ b/rtl/slice/hemera_slice_mac_lane.sv
@@ -16,10 +16,6 @@
   logic [38:0] real_carry;
   logic [38:0] imag_sum;
   logic [38:0] imag_carry;
-  logic [38:0] real_sum_q;
-  logic [38:0] real_carry_q;
-  logic [38:0] imag_sum_q;
-  logic [38:0] imag_carry_q;
   logic [38:0] real_base;
   logic [38:0] imag_base;
 
@@ -47,14 +43,6 @@
     .carry          (imag_carry)
   );
 
-  // register the carry-save pairs
-  always_ff @(posedge clk) begin
-    real_sum_q <= real_sum;
-    real_carry_q <= real_carry;
-    imag_sum_q <= imag_sum;
-    imag_carry_q <= imag_carry;
-  end
-
   // accumulate
   // The pairs are kept at the full 39 bits, so each total is the plain sum
   // mod 2^39. That is one bit more than the products need, because the
@@ -63,10 +51,12 @@
   assign real_base = first ? rounding : total_i;
   assign imag_base = first ? rounding : total_q;
 
+  // The product trees feed the totals in the same cycle, one cycle from the
+  // digit and sample registers, with no carry-save registers between.
   always_ff @(posedge clk) begin
     if (accumulate) begin
-      total_i <= add3(real_base, real_sum_q, real_carry_q);
-      total_q <= add3(imag_base, imag_sum_q, imag_carry_q);
+      total_i <= add3(real_base, real_sum, real_carry);
+      total_q <= add3(imag_base, imag_sum, imag_carry);
     end
   end
 
