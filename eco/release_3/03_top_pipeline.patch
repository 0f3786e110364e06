--- a/rtl/top/hemera_scatter_pipeline.sv
+++ b/rtl/top/hemera_scatter_pipeline.sv
@@ -27,12 +27,12 @@
   output logic [3:0]      bcast_end
 );
 
-  localparam int LAST = 14;
+  localparam int LAST = 11;
 
   // token flags, one bit per stage
   logic [LAST:1]    scatter_flag;
   logic [LAST+1:1]  end_flag;
-  logic [LAST:8]    aspect_flag;
+  logic [LAST:6]    aspect_flag;
   logic             pipeline_enable;
   logic             pipeline_clk;
 
@@ -50,42 +50,28 @@
   // rotation
   logic signed [15:0] cos_aspect;
   logic signed [15:0] sin_aspect;
-  logic signed [23:0] x_cos_low_5;
-  logic signed [23:0] x_cos_high_5;
-  logic signed [23:0] y_sin_low_5;
-  logic signed [23:0] y_sin_high_5;
-  logic signed [32:0] range_6;
+  logic signed [32:0] range_5;
 
   // carrier phase
-  logic [30:0]      k_part0_7;
-  logic [28:0]      k_part1_7;
-  logic [22:0]      k_part2_7;
-  logic [16:0]      k_part3_7;
-  logic [9:0]       angle_8;
+  logic [9:0]       angle_6;
 
   // table lookup and fold
+  logic [1:0]       quadrant_7;
+  logic [1:0]       quadrant_8;
   logic [1:0]       quadrant_9;
-  logic [1:0]       quadrant_10;
-  logic [1:0]       quadrant_11;
-  logic [31:0]      table_word_11;
+  logic [31:0]      table_word_9;
   logic signed [15:0] table_sin;
   logic signed [15:0] table_cos;
-  logic signed [15:0] cos_12;
-  logic signed [15:0] sin_12;
-  logic signed [15:0] cos_13;
-  logic signed [15:0] sin_13;
-  logic signed [15:0] cos_14;
-  logic signed [15:0] sin_14;
+  logic signed [15:0] cos_10;
+  logic signed [15:0] sin_10;
+  logic signed [15:0] cos_11;
+  logic signed [15:0] sin_11;
 
   // amplitude
-  logic [16:0]      factor_12;
-  logic [24:0]      i_low_13;
-  logic signed [25:0] i_high_13;
-  logic [24:0]      q_low_13;
-  logic signed [25:0] q_high_13;
+  logic [16:0]      factor_10;
   logic signed [33:0] round_bias;
-  logic signed [17:0] i_product_14;
-  logic signed [17:0] q_product_14;
+  logic signed [17:0] i_product_11;
+  logic signed [17:0] q_product_11;
 
   // aspect refinement
   logic signed [9:0]  cos_correction;
@@ -99,13 +85,9 @@
   logic [15:0]      amplitude_7;
   logic [15:0]      amplitude_8;
   logic [15:0]      amplitude_9;
-  logic [15:0]      amplitude_10;
-  logic [15:0]      amplitude_11;
   logic [15:0]      phase_5;
-  logic [15:0]      phase_6;
-  logic [15:0]      phase_7;
-  logic [LAST:7]    in_range;
-  logic [LAST:7][8:0] bin;
+  logic [LAST:6]    in_range;
+  logic [LAST:6][8:0] bin;
   logic [4:0]       token_shift;
 
   // broadcast copies, one beside each slice
@@ -124,18 +106,18 @@
     end else begin
       scatter_flag <= {scatter_flag[LAST-1:1], read_valid};
       end_flag <= {end_flag[LAST:1], end_valid};
-      aspect_flag <= {aspect_flag[LAST-1:8], aspect_valid};
+      aspect_flag <= {aspect_flag[LAST-1:6], aspect_valid};
     end
   end
 
   // report tokens in the stages that still use the pulse settings
   // The flag is registered from the stages one step earlier, so it shows
-  // exactly the tokens in stages 1 to 6 after each edge.
+  // exactly the tokens in stages 1 to 5 after each edge.
   always_ff @(posedge clk) begin
     if (!rst_sample_n) begin
       front_busy <= 1'b0;
     end else begin
-      front_busy <= read_valid | end_valid | (|scatter_flag[5:1]) | (|end_flag[5:1]);
+      front_busy <= read_valid | end_valid | (|scatter_flag[4:1]) | (|end_flag[4:1]);
     end
   end
 
@@ -175,129 +157,96 @@
     phase_4 <= scatter_word[63:48];
   end
 
-  // rotate, partial products
-  always_ff @(posedge pipeline_clk) begin
-    x_cos_low_5 <= x_4 * $signed({1'b0, cos_aspect[7:0]});
-    x_cos_high_5 <= x_4 * $signed(cos_aspect[15:8]);
-    y_sin_low_5 <= y_4 * $signed({1'b0, sin_aspect[7:0]});
-    y_sin_high_5 <= y_4 * $signed(sin_aspect[15:8]);
-    amplitude_5 <= amplitude_4;
-    phase_5 <= phase_4 + 16'd32;
-  end
-
-  // sum the products and add the range offset
+  // rotate and add the range offset
   // The offset goes in at 2^-22 bin, so the floor shift applies to the
   // whole sum and matches a shift of the products alone.
   always_ff @(posedge pipeline_clk) begin
-    range_6 <= 33'((39'(x_cos_low_5) + (39'(x_cos_high_5) <<< 8) + 39'(y_sin_low_5) + (39'(y_sin_high_5) <<< 8) +
-                    (39'($signed(offset)) <<< 6)) >>> 6);
-    amplitude_6 <= amplitude_5;
-    phase_6 <= phase_5;
-  end
-
-  // multiply by K, partial products
-  // Only the low 36 bits of the product reach the phase, so the upper
-  // partial products are cut to the bits below 2^36.
-  always_ff @(posedge pipeline_clk) begin
-    k_part0_7 <= {7'd0, k} * {24'd0, range_6[6:0]};
-    k_part1_7 <= 29'({6'd0, k} * {24'd0, range_6[12:7]});
-    k_part2_7 <= 23'(k * {18'd0, range_6[18:13]});
-    k_part3_7 <= 17'(k * {18'd0, range_6[24:19]});
-    in_range[7] <= range_6[32:25] == 8'd0;
-    bin[7] <= range_6[24:16];
-    amplitude_7 <= amplitude_6;
-    phase_7 <= phase_6;
+    range_5 <= 33'((39'(x_4) * 39'(cos_aspect) + 39'(y_4) * 39'(sin_aspect) + (39'($signed(offset)) <<< 6)) >>> 6);
+    amplitude_5 <= amplitude_4;
+    phase_5 <= phase_4 + 16'd32;
   end
 
-  // add the start phase and round to the table angle
-  // The aspect token enters here, in a free slot after the last lookup of
-  // the previous pulse, and shares the table, the fold and the amplitude
-  // multipliers with the scatterers.
+  // multiply by K, add the start phase and round to the table angle
+  // Only the low 36 bits of the product reach the phase, so the product
+  // is cut to the bits below 2^36. The aspect token enters here, in a free
+  // slot after the last lookup of the previous pulse, and shares the table,
+  // the fold and the amplitude multipliers with the scatterers.
   always_ff @(posedge pipeline_clk) begin
     if (aspect_valid) begin
-      angle_8 <= aspect_index;
+      angle_6 <= aspect_index;
     end else begin
-      angle_8 <= 10'(({5'd0, k_part0_7} + {k_part1_7, 7'd0} + {k_part2_7, 13'd0} + {k_part3_7, 19'd0} +
-                      {phase_7, 20'd0}) >> 26);
+      angle_6 <= 10'((36'({12'd0, k} * {11'd0, range_5[24:0]}) + {phase_5, 20'd0}) >> 26);
     end
-    amplitude_8 <= amplitude_7;
+    in_range[6] <= range_5[32:25] == 8'd0;
+    bin[6] <= range_5[24:16];
+    amplitude_6 <= amplitude_5;
   end
 
-  assign lookup_req = scatter_flag[8] | aspect_flag[8];
-  assign lookup_addr = angle_8[7:0];
+  assign lookup_req = scatter_flag[6] | aspect_flag[6];
+  assign lookup_addr = angle_6[7:0];
 
   // follow the table read
   always_ff @(posedge pipeline_clk) begin
-    quadrant_9 <= angle_8[9:8];
-    quadrant_10 <= quadrant_9;
-    quadrant_11 <= quadrant_10;
+    quadrant_7 <= angle_6[9:8];
+    quadrant_8 <= quadrant_7;
+    quadrant_9 <= quadrant_8;
+    amplitude_7 <= amplitude_6;
+    amplitude_8 <= amplitude_7;
     amplitude_9 <= amplitude_8;
-    amplitude_10 <= amplitude_9;
-    amplitude_11 <= amplitude_10;
-    table_word_11 <= table_rdata;
+    table_word_9 <= table_rdata;
   end
 
   // fold the quadrant
-  assign table_sin = table_word_11[15:0];
-  assign table_cos = table_word_11[31:16];
+  assign table_sin = table_word_9[15:0];
+  assign table_cos = table_word_9[31:16];
 
   always_ff @(posedge pipeline_clk) begin
-    case (quadrant_11)
+    case (quadrant_9)
       2'd0: begin
-        cos_12 <= table_cos;
-        sin_12 <= table_sin;
+        cos_10 <= table_cos;
+        sin_10 <= table_sin;
       end
       2'd1: begin
-        cos_12 <= negate(table_sin);
-        sin_12 <= table_cos;
+        cos_10 <= negate(table_sin);
+        sin_10 <= table_cos;
       end
       2'd2: begin
-        cos_12 <= negate(table_cos);
-        sin_12 <= negate(table_sin);
+        cos_10 <= negate(table_cos);
+        sin_10 <= negate(table_sin);
       end
       default: begin
-        cos_12 <= table_sin;
-        sin_12 <= negate(table_cos);
+        cos_10 <= table_sin;
+        sin_10 <= negate(table_cos);
       end
     endcase
-    if (aspect_flag[11]) begin
-      factor_12 <= delta;
+    if (aspect_flag[9]) begin
+      factor_10 <= delta;
     end else begin
-      factor_12 <= {1'b0, amplitude_11};
+      factor_10 <= {1'b0, amplitude_9};
     end
   end
 
-  // scale by amplitude or aspect step, partial products
-  always_ff @(posedge pipeline_clk) begin
-    i_low_13 <= factor_12 * {17'd0, cos_12[7:0]};
-    i_high_13 <= $signed({1'b0, factor_12}) * $signed(cos_12[15:8]);
-    q_low_13 <= factor_12 * {17'd0, sin_12[7:0]};
-    q_high_13 <= $signed({1'b0, factor_12}) * $signed(sin_12[15:8]);
-    cos_13 <= cos_12;
-    sin_13 <= sin_12;
-  end
-
-  // sum the partial products with the rounding bias
-  assign round_bias = aspect_flag[13] ? 34'sd8388608 : 34'sd32768;
+  // scale by amplitude or aspect step and round
+  assign round_bias = aspect_flag[10] ? 34'sd8388608 : 34'sd32768;
 
   always_ff @(posedge pipeline_clk) begin
-    i_product_14 <= 18'(($signed({9'd0, i_low_13}) + (34'(i_high_13) <<< 8) + round_bias) >>> 16);
-    q_product_14 <= 18'(($signed({9'd0, q_low_13}) + (34'(q_high_13) <<< 8) + round_bias) >>> 16);
-    cos_14 <= cos_13;
-    sin_14 <= sin_13;
+    i_product_11 <= 18'(($signed({1'b0, factor_10}) * cos_10 + round_bias) >>> 16);
+    q_product_11 <= 18'(($signed({1'b0, factor_10}) * sin_10 + round_bias) >>> 16);
+    cos_11 <= cos_10;
+    sin_11 <= sin_10;
   end
 
   // carry bin and range check
   always_ff @(posedge pipeline_clk) begin
-    in_range[LAST:8] <= in_range[LAST-1:7];
-    bin[LAST:8] <= bin[LAST-1:7];
+    in_range[LAST:7] <= in_range[LAST-1:6];
+    bin[LAST:7] <= bin[LAST-1:6];
   end
 
   // refine the aspect to first order
-  assign cos_correction = q_product_14[17:8];
-  assign sin_correction = i_product_14[17:8];
-  assign cos_refined = 17'(cos_14) - 17'(cos_correction);
-  assign sin_refined = 17'(sin_14) + 17'(sin_correction);
+  assign cos_correction = q_product_11[17:8];
+  assign sin_correction = i_product_11[17:8];
+  assign cos_refined = 17'(cos_11) - 17'(cos_correction);
+  assign sin_refined = 17'(sin_11) + 17'(sin_correction);
 
   always_ff @(posedge pipeline_clk) begin
     if (aspect_flag[LAST]) begin
@@ -321,7 +270,7 @@
     if (end_flag[LAST]) begin
       contribution[31:0] = {27'd0, token_shift};
     end else begin
-      contribution[31:0] = {q_product_14[15:0], i_product_14[15:0]};
+      contribution[31:0] = {q_product_11[15:0], i_product_11[15:0]};
     end
   end
 
