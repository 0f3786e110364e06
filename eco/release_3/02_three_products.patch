--- a/rtl/slice/hemera_slice_booth_digits.sv
+++ b/rtl/slice/hemera_slice_booth_digits.sv
@@ -1,16 +1,23 @@
 // Radix-4 Booth digits of a tap part
 
-module hemera_slice_booth_digits (
-  input  logic [15:0] multiplier,
-  output logic [23:0] digits
+module hemera_slice_booth_digits #(
+  parameter int WIDTH = 16
+) (
+  input  logic [WIDTH-1:0]           multiplier,
+  output logic [3*((WIDTH+1)/2)-1:0] digits
 );
 
-  logic [16:0] padded;
+  localparam int DIGITS = (WIDTH + 1) / 2;
 
-  assign padded = {multiplier, 1'b0};
+  logic [2*DIGITS-1:0] extended;
+  logic [2*DIGITS:0]   padded;
+
+  // extend the sign to whole digits
+  assign extended = (2 * DIGITS)'($signed(multiplier));
+  assign padded = {extended, 1'b0};
 
   // each digit is {negative, double, single}
-  for (genvar i = 0; i < 8; i++) begin : g_digit
+  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
     logic [2:0] triple;
 
     assign triple = padded[2 * i +: 3];
--- a/rtl/slice/hemera_slice_convolver.sv
+++ b/rtl/slice/hemera_slice_convolver.sv
@@ -191,52 +191,80 @@
   // decode the tap once for all lanes
   // The Booth digits are registered because every lane multiplies by them,
   // and their fanout would otherwise sit in front of the partial products.
+  logic [16:0] tap_sum;
+  logic [16:0] tap_difference;
   logic [23:0] digits_i;
-  logic [23:0] digits_q;
+  logic [26:0] digits_sum;
+  logic [26:0] digits_difference;
   logic [23:0] tap_digits_i;
-  logic [23:0] tap_digits_q;
+  logic [26:0] tap_digits_sum;
+  logic [26:0] tap_digits_difference;
 
   hemera_slice_booth_digits u_digits_i (
     .multiplier (tap_data[15:0]),
     .digits     (digits_i)
   );
 
-  hemera_slice_booth_digits u_digits_q (
-    .multiplier (tap_data[31:16]),
-    .digits     (digits_q)
+  // form the tap's sum and difference from the registered word
+  assign tap_sum = 17'($signed(tap_data[15:0])) + 17'($signed(tap_data[31:16]));
+
+  hemera_slice_booth_digits #(
+    .WIDTH (17)
+  ) u_digits_sum (
+    .multiplier (tap_sum),
+    .digits     (digits_sum)
+  );
+
+  assign tap_difference = 17'($signed(tap_data[31:16])) - 17'($signed(tap_data[15:0]));
+
+  hemera_slice_booth_digits #(
+    .WIDTH (17)
+  ) u_digits_difference (
+    .multiplier (tap_difference),
+    .digits     (digits_difference)
   );
 
   always_ff @(posedge lane_clk) begin
     tap_digits_i <= digits_i;
-    tap_digits_q <= digits_q;
+    tap_digits_sum <= digits_sum;
+    tap_digits_difference <= digits_difference;
   end
 
   // sample delay line, one stage per lane
+  // The sum of the sample parts is formed once and travels with the sample.
+  logic [31:0] read_sample;
   logic [31:0] lane_sample [LANES];
+  logic [16:0] lane_sample_sum [LANES];
   logic [38:0] lane_total_i [LANES];
   logic [38:0] lane_total_q [LANES];
 
+  assign read_sample = bank_flag[3] ? sample_data_b : sample_data_a;
+
   always_ff @(posedge lane_clk) begin
-    lane_sample[0] <= bank_flag[3] ? sample_data_b : sample_data_a;
+    lane_sample[0] <= read_sample;
+    lane_sample_sum[0] <= 17'($signed(read_sample[15:0])) + 17'($signed(read_sample[31:16]));
   end
 
   for (genvar lane = 1; lane < LANES; lane++) begin : g_delay
     always_ff @(posedge lane_clk) begin
       lane_sample[lane] <= lane_sample[lane - 1];
+      lane_sample_sum[lane] <= lane_sample_sum[lane - 1];
     end
   end
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     hemera_slice_mac_lane u_lane (
-      .clk          (lane_clk),
-      .sample       (lane_sample[lane]),
-      .tap_digits_i (tap_digits_i),
-      .tap_digits_q (tap_digits_q),
-      .accumulate   (mac_flag[4]),
-      .first        (first_flag[4]),
-      .rounding     (rounding),
-      .total_i      (lane_total_i[lane]),
-      .total_q      (lane_total_q[lane])
+      .clk                   (lane_clk),
+      .sample                (lane_sample[lane]),
+      .sample_sum            (lane_sample_sum[lane]),
+      .tap_digits_i          (tap_digits_i),
+      .tap_digits_sum        (tap_digits_sum),
+      .tap_digits_difference (tap_digits_difference),
+      .accumulate            (mac_flag[4]),
+      .first                 (first_flag[4]),
+      .rounding              (rounding),
+      .total_i               (lane_total_i[lane]),
+      .total_q               (lane_total_q[lane])
     );
   end
 
--- a/rtl/slice/hemera_slice_mac_lane.sv
+++ b/rtl/slice/hemera_slice_mac_lane.sv
@@ -3,8 +3,10 @@
 module hemera_slice_mac_lane (
   input  logic        clk,
   input  logic [31:0] sample,
+  input  logic [16:0] sample_sum,
   input  logic [23:0] tap_digits_i,
-  input  logic [23:0] tap_digits_q,
+  input  logic [26:0] tap_digits_sum,
+  input  logic [26:0] tap_digits_difference,
   input  logic        accumulate,
   input  logic        first,
   input  logic [38:0] rounding,
@@ -12,61 +14,99 @@
   output logic [38:0] total_q
 );
 
-  logic [38:0] real_sum;
-  logic [38:0] real_carry;
-  logic [38:0] imag_sum;
-  logic [38:0] imag_carry;
-  logic [38:0] real_base;
-  logic [38:0] imag_base;
+  // Three products give both parts, each from two: with c = hI*(XI+XQ),
+  // real = c - (hI+hQ)*XQ and imag = c + (hQ-hI)*XI. Each tree returns its
+  // product plus a known offset (see hemera_slice_product_sum). The offsets
+  // leave -2^33 in each part, which sits in the free bits 38:33 of the
+  // common product's sum.
+  localparam logic [32:0] COMMON_OFFSET = 33'h0_0001_0000;
+  localparam logic [5:0]  REMAINDER = 6'h3f;
+
+  logic [32:0] common_sum;
+  logic [32:0] common_carry;
+  logic [32:0] real_sum;
+  logic [32:0] real_carry;
+  logic [32:0] imag_sum;
+  logic [32:0] imag_carry;
 
-  // hI*XI - hQ*XQ
+  // hI*(XI+XQ)
   hemera_slice_product_sum #(
-    .SUBTRACT (1'b1)
+    .MULTIPLICAND_WIDTH (17),
+    .DIGITS             (8),
+    .WIDTH              (33),
+    .SUBTRACT           (1'b0),
+    .OFFSET             (COMMON_OFFSET)
+  ) u_common (
+    .multiplicand (sample_sum),
+    .digits       (tap_digits_i),
+    .sum          (common_sum),
+    .carry        (common_carry)
+  );
+
+  // -(hI+hQ)*XQ
+  hemera_slice_product_sum #(
+    .MULTIPLICAND_WIDTH (16),
+    .DIGITS             (9),
+    .WIDTH              (33),
+    .SUBTRACT           (1'b1),
+    .OFFSET             (33'd0)
   ) u_real (
-    .multiplicand_1 (sample[15:0]),
-    .digits_1       (tap_digits_i),
-    .multiplicand_2 (sample[31:16]),
-    .digits_2       (tap_digits_q),
-    .sum            (real_sum),
-    .carry          (real_carry)
+    .multiplicand (sample[31:16]),
+    .digits       (tap_digits_sum),
+    .sum          (real_sum),
+    .carry        (real_carry)
   );
 
-  // hI*XQ + hQ*XI
+  // (hQ-hI)*XI
   hemera_slice_product_sum #(
-    .SUBTRACT (1'b0)
+    .MULTIPLICAND_WIDTH (16),
+    .DIGITS             (9),
+    .WIDTH              (33),
+    .SUBTRACT           (1'b0),
+    .OFFSET             (33'd0)
   ) u_imag (
-    .multiplicand_1 (sample[31:16]),
-    .digits_1       (tap_digits_i),
-    .multiplicand_2 (sample[15:0]),
-    .digits_2       (tap_digits_q),
-    .sum            (imag_sum),
-    .carry          (imag_carry)
+    .multiplicand (sample[15:0]),
+    .digits       (tap_digits_difference),
+    .sum          (imag_sum),
+    .carry        (imag_carry)
   );
 
-  // accumulate
-  // The pairs are kept at the full 39 bits, so each total is the plain sum
-  // mod 2^39. That is one bit more than the products need, because the
-  // imaginary total reaches +2^37 (plus rounding) when every tap and sample
-  // is -32768-32768j.
+  // combine the pairs with the base
+  logic [38:0]      real_base;
+  logic [38:0]      imag_base;
+  logic [1:0][38:0] real_1;
+  logic [1:0][38:0] real_2;
+  logic [1:0][38:0] real_3;
+  logic [1:0][38:0] imag_1;
+  logic [1:0][38:0] imag_2;
+  logic [1:0][38:0] imag_3;
+
   assign real_base = first ? rounding : total_i;
   assign imag_base = first ? rounding : total_q;
 
-  // The product trees feed the totals in the same cycle, one cycle from the
-  // digit and sample registers, with no carry-save registers between.
+  assign real_1 = compress({REMAINDER, common_sum}, 39'(common_carry), real_base);
+  assign real_2 = compress(real_1[0], real_1[1], 39'(real_sum));
+  assign real_3 = compress(real_2[0], real_2[1], 39'(real_carry));
+
+  assign imag_1 = compress({REMAINDER, common_sum}, 39'(common_carry), imag_base);
+  assign imag_2 = compress(imag_1[0], imag_1[1], 39'(imag_sum));
+  assign imag_3 = compress(imag_2[0], imag_2[1], 39'(imag_carry));
+
+  // accumulate
+  // Each total is the plain sum mod 2^39. That is one bit more than the
+  // products need, because the imaginary total reaches +2^37 (plus
+  // rounding) when every tap and sample is -32768-32768j.
   always_ff @(posedge clk) begin
     if (accumulate) begin
-      total_i <= add3(real_base, real_sum, real_carry);
-      total_q <= add3(imag_base, imag_sum, imag_carry);
+      total_i <= real_3[0] + real_3[1];
+      total_q <= imag_3[0] + imag_3[1];
     end
   end
 
-  // three operands through one 3:2 stage and one adder
-  function automatic logic [38:0] add3(input logic [38:0] x, input logic [38:0] y, input logic [38:0] z);
-    logic [38:0] partial;
-    logic [38:0] carries;
-    partial = x ^ y ^ z;
-    carries = ((x & y) | (x & z) | (y & z)) << 1;
-    add3 = partial + carries;
+  // one 3:2 compressor row, {carry, sum}
+  function automatic logic [1:0][38:0] compress(input logic [38:0] x, input logic [38:0] y, input logic [38:0] z);
+    compress[0] = x ^ y ^ z;
+    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
   endfunction
 
 endmodule
--- a/rtl/slice/hemera_slice_product_sum.sv
+++ b/rtl/slice/hemera_slice_product_sum.sv
@@ -1,83 +1,83 @@
-// Carry-save sum of two products
+// Carry-save sum of one Booth product
 
 module hemera_slice_product_sum #(
-  parameter bit SUBTRACT = 1'b0
+  parameter int               MULTIPLICAND_WIDTH = 16,
+  parameter int               DIGITS = 8,
+  parameter int               WIDTH = 32,
+  parameter bit               SUBTRACT = 1'b0,
+  parameter logic [WIDTH-1:0] OFFSET = '0
 ) (
-  input  logic [15:0] multiplicand_1,
-  input  logic [23:0] digits_1,
-  input  logic [15:0] multiplicand_2,
-  input  logic [23:0] digits_2,
-  output logic [38:0] sum,
-  output logic [38:0] carry
+  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
+  input  logic [3*DIGITS-1:0]           digits,
+  output logic [WIDTH-1:0]              sum,
+  output logic [WIDTH-1:0]              carry
 );
 
-  localparam int WIDTH = 39;
+  localparam int ROWS = DIGITS + 1;
+  localparam int LEVELS = levels_for(ROWS);
 
-  // Each partial product has its sign bit inverted instead of extended. The
-  // constant adds -2^(16+2i) for every one of the 16 rows (mod 2^39).
-  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 39'h7f_5556_0000;
-
-  logic [WIDTH-1:0] rows [18];
-  logic [WIDTH-1:0] level_1 [12];
-  logic [WIDTH-1:0] level_2 [8];
-  logic [WIDTH-1:0] level_3 [6];
-  logic [WIDTH-1:0] level_4 [4];
-  logic [WIDTH-1:0] level_5 [3];
+  // Every row has its sign bit inverted instead of extended, so each row is
+  // nonnegative and sum + carry is exactly the product plus the rows' sign
+  // weights plus OFFSET. The owner picks WIDTH to hold that total, so no
+  // carry is ever lost at the top bit.
+  logic [WIDTH-1:0]  rows [ROWS];
+  logic [DIGITS-1:0] negate;
 
   // build the Booth rows
-  logic [WIDTH-1:0] negate_1;
-  logic [WIDTH-1:0] negate_2;
-
-  for (genvar i = 0; i < 8; i++) begin : g_row
-    assign rows[i] = booth_row(multiplicand_1, digits_1[3 * i +: 3], 1'b0, i);
-    assign rows[8 + i] = booth_row(multiplicand_2, digits_2[3 * i +: 3], SUBTRACT, i);
-    assign negate_1[2 * i] = digits_1[3 * i + 2];
-    assign negate_1[2 * i + 1] = 1'b0;
-    assign negate_2[2 * i] = digits_2[3 * i + 2] ^ SUBTRACT;
-    assign negate_2[2 * i + 1] = 1'b0;
+  // A row's negate bit goes into the two free low bits of the row above, and
+  // the top row's into the last row with the offset.
+  for (genvar i = 0; i < DIGITS; i++) begin : g_row
+    logic [WIDTH-1:0] multiple;
+
+    assign negate[i] = digits[3 * i + 2] ^ SUBTRACT;
+    assign multiple = WIDTH'(booth_row(multiplicand, digits[3 * i +: 3])) << (2 * i);
+
+    if (i == 0) begin : g_bottom
+      assign rows[i] = multiple;
+    end else begin : g_upper
+      assign rows[i] = multiple | (WIDTH'(negate[i - 1]) << (2 * i - 2));
+    end
   end
 
-  assign negate_1[WIDTH-1:16] = '0;
-  assign negate_2[WIDTH-1:16] = '0;
-  assign rows[16] = negate_1 | SIGN_CONSTANT;
-  assign rows[17] = negate_2;
-
-  // reduce 18 rows to two
-  always_comb begin
-    for (int i = 0; i < 6; i++) begin
-      level_1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
-      level_1[2 * i + 1] = majority(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
-    end
-    for (int i = 0; i < 4; i++) begin
-      level_2[2 * i] = level_1[3 * i] ^ level_1[3 * i + 1] ^ level_1[3 * i + 2];
-      level_2[2 * i + 1] = majority(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
-    end
-    for (int i = 0; i < 2; i++) begin
-      level_3[2 * i] = level_2[3 * i] ^ level_2[3 * i + 1] ^ level_2[3 * i + 2];
-      level_3[2 * i + 1] = majority(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
-    end
-    level_3[4] = level_2[6];
-    level_3[5] = level_2[7];
-    for (int i = 0; i < 2; i++) begin
-      level_4[2 * i] = level_3[3 * i] ^ level_3[3 * i + 1] ^ level_3[3 * i + 2];
-      level_4[2 * i + 1] = majority(level_3[3 * i], level_3[3 * i + 1], level_3[3 * i + 2]);
+  assign rows[DIGITS] = OFFSET | (WIDTH'(negate[DIGITS - 1]) << (2 * DIGITS - 2));
+
+  // reduce the rows to two, three at a time
+  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
+    logic [WIDTH-1:0] level_rows [rows_after(ROWS, l)];
+
+    if (l == 0) begin : g_input
+      assign level_rows = rows;
+    end else begin : g_compress
+      localparam int ABOVE = rows_after(ROWS, l - 1);
+      localparam int ABOVE_GROUPS = ABOVE / 3;
+
+      logic [WIDTH-1:0] above [ABOVE];
+
+      assign above = g_level[l - 1].level_rows;
+
+      for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : g_group
+        assign level_rows[2 * g] = above[3 * g] ^ above[3 * g + 1] ^ above[3 * g + 2];
+        assign level_rows[2 * g + 1] = majority(above[3 * g], above[3 * g + 1], above[3 * g + 2]);
+      end
+
+      for (genvar r = 3 * ABOVE_GROUPS; r < ABOVE; r++) begin : g_pass
+        assign level_rows[r - ABOVE_GROUPS] = above[r];
+      end
     end
-    level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
-    level_5[1] = majority(level_4[0], level_4[1], level_4[2]);
-    level_5[2] = level_4[3];
-    sum = level_5[0] ^ level_5[1] ^ level_5[2];
-    carry = majority(level_5[0], level_5[1], level_5[2]);
   end
 
+  assign sum = g_level[LEVELS].level_rows[0];
+  assign carry = g_level[LEVELS].level_rows[1];
+
   // one row: the selected multiple, its sign bit inverted
-  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit,
-                                                 input logic invert, input int position);
-    logic [16:0] multiple;
-    logic [16:0] signed_multiple;
-    multiple = ({17{digit[0]}} & {multiplicand[15], multiplicand})
-             | ({17{digit[1]}} & {multiplicand, 1'b0});
-    signed_multiple = (digit[2] ^ invert) ? ~multiple : multiple;
-    booth_row = WIDTH'({~signed_multiple[16], signed_multiple[15:0]}) << (2 * position);
+  function automatic logic [MULTIPLICAND_WIDTH:0] booth_row(input logic [MULTIPLICAND_WIDTH-1:0] value,
+                                                            input logic [2:0] digit);
+    logic [MULTIPLICAND_WIDTH:0] multiple;
+    logic [MULTIPLICAND_WIDTH:0] signed_multiple;
+    multiple = ({(MULTIPLICAND_WIDTH + 1){digit[0]}} & {value[MULTIPLICAND_WIDTH-1], value})
+             | ({(MULTIPLICAND_WIDTH + 1){digit[1]}} & {value, 1'b0});
+    signed_multiple = (digit[2] ^ SUBTRACT) ? ~multiple : multiple;
+    booth_row = {~signed_multiple[MULTIPLICAND_WIDTH], signed_multiple[MULTIPLICAND_WIDTH-1:0]};
   endfunction
 
   // shifted majority, the carry of a 3:2 compressor
@@ -86,4 +86,21 @@
     majority = ((x & y) | (x & z) | (y & z)) << 1;
   endfunction
 
+  // rows left after some levels of 3:2 compressors
+  function automatic int rows_after(input int count, input int levels);
+    rows_after = count;
+    for (int l = 0; l < levels; l++) begin
+      rows_after = rows_after / 3 * 2 + rows_after % 3;
+    end
+  endfunction
+
+  function automatic int levels_for(input int count);
+    levels_for = 0;
+    for (int l = 0; l < 16; l++) begin
+      if (rows_after(count, l) > 2) begin
+        levels_for = l + 1;
+      end
+    end
+  endfunction
+
 endmodule
