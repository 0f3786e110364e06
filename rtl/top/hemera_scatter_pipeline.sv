// Per-scatterer pipeline

module hemera_scatter_pipeline (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_sample_n,
  input  logic            test_mode,
  input  logic            read_valid,
  input  logic [1:0]      read_bank,
  input  logic            end_valid,
  input  logic [4:0]      end_shift,
  input  logic            aspect_valid,
  input  logic [9:0]      aspect_index,
  input  logic [16:0]     delta,
  input  logic [23:0]     k,
  input  logic [31:0]     offset,
  input  logic [3:0][63:0] bank_rdata,
  output logic            lookup_req,
  output logic [7:0]      lookup_addr,
  input  logic [31:0]     table_rdata,
  output logic            front_busy,
  output logic            end_in_flight,
  output logic            end_sent,
  output logic [3:0]      bcast_valid,
  output logic [3:0][8:0] bcast_bin,
  output logic [3:0][31:0] bcast_data,
  output logic [3:0]      bcast_end
);

  localparam int LAST = 14;

  // token flags, one bit per stage
  logic [LAST:1]    scatter_flag;
  logic [LAST+1:1]  end_flag;
  logic [LAST:8]    aspect_flag;
  logic             pipeline_enable;
  logic             pipeline_clk;

  // bank read and select
  logic [1:0]       bank_select_1;
  logic [1:0]       bank_select_2;
  logic [1:0]       bank_select_3;
  logic [3:0][63:0] bank_word_3;
  logic [63:0]      scatter_word;
  logic signed [15:0] x_4;
  logic signed [15:0] y_4;
  logic [15:0]      amplitude_4;
  logic [15:0]      phase_4;

  // rotation
  logic signed [15:0] cos_aspect;
  logic signed [15:0] sin_aspect;
  logic signed [23:0] x_cos_low_5;
  logic signed [23:0] x_cos_high_5;
  logic signed [23:0] y_sin_low_5;
  logic signed [23:0] y_sin_high_5;
  logic signed [32:0] range_6;

  // carrier phase
  logic [30:0]      k_part0_7;
  logic [28:0]      k_part1_7;
  logic [22:0]      k_part2_7;
  logic [16:0]      k_part3_7;
  logic [9:0]       angle_8;

  // table lookup and fold
  logic [1:0]       quadrant_9;
  logic [1:0]       quadrant_10;
  logic [1:0]       quadrant_11;
  logic [31:0]      table_word_11;
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;
  logic signed [15:0] cos_12;
  logic signed [15:0] sin_12;
  logic signed [15:0] cos_13;
  logic signed [15:0] sin_13;
  logic signed [15:0] cos_14;
  logic signed [15:0] sin_14;

  // amplitude
  logic [16:0]      factor_12;
  logic [24:0]      i_low_13;
  logic signed [25:0] i_high_13;
  logic [24:0]      q_low_13;
  logic signed [25:0] q_high_13;
  logic signed [33:0] round_bias;
  logic signed [17:0] i_product_14;
  logic signed [17:0] q_product_14;

  // aspect refinement
  logic signed [9:0]  cos_correction;
  logic signed [9:0]  sin_correction;
  logic signed [16:0] cos_refined;
  logic signed [16:0] sin_refined;

  // carried fields
  logic [15:0]      amplitude_5;
  logic [15:0]      amplitude_6;
  logic [15:0]      amplitude_7;
  logic [15:0]      amplitude_8;
  logic [15:0]      amplitude_9;
  logic [15:0]      amplitude_10;
  logic [15:0]      amplitude_11;
  logic [15:0]      phase_5;
  logic [15:0]      phase_6;
  logic [15:0]      phase_7;
  logic [LAST:7]    in_range;
  logic [LAST:7][8:0] bin;
  logic [4:0]       token_shift;

  // broadcast copies, one beside each slice
  logic [42:0]      contribution;
  logic [42:0]      bcast_copy0;
  logic [42:0]      bcast_copy1;
  logic [42:0]      bcast_copy2;
  logic [42:0]      bcast_copy3;

  // shift the token flags
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      scatter_flag <= '0;
      end_flag <= '0;
      aspect_flag <= '0;
    end else begin
      scatter_flag <= {scatter_flag[LAST-1:1], read_valid};
      end_flag <= {end_flag[LAST:1], end_valid};
      aspect_flag <= {aspect_flag[LAST-1:8], aspect_valid};
    end
  end

  // report tokens in the stages that still use the pulse settings
  // The flag is registered from the stages one step earlier, so it shows
  // exactly the tokens in stages 1 to 6 after each edge.
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      front_busy <= 1'b0;
    end else begin
      front_busy <= read_valid | end_valid | (|scatter_flag[5:1]) | (|end_flag[5:1]);
    end
  end

  assign end_in_flight = |end_flag[LAST:1];
  assign end_sent = end_flag[LAST+1];

  // gate the datapath while no token is in flight
  assign pipeline_enable = read_valid | end_valid | aspect_valid | (|scatter_flag) | (|end_flag[LAST:1]) |
                           (|aspect_flag);

  hemera_clock_gate u_cg_pipeline (
    .clk       (clk),
    .enable    (pipeline_enable),
    .test_mode (test_mode),
    .gclk      (pipeline_clk)
  );

  // track the bank of each read
  always_ff @(posedge clk) begin
    bank_select_1 <= read_bank;
    bank_select_2 <= bank_select_1;
    bank_select_3 <= bank_select_2;
  end

  // register each bank output beside its bank
  always_ff @(posedge pipeline_clk) begin
    bank_word_3 <= bank_rdata;
  end

  // select the scatterer
  assign scatter_word = bank_word_3[bank_select_3];

  always_ff @(posedge pipeline_clk) begin
    x_4 <= scatter_word[15:0];
    y_4 <= scatter_word[31:16];
    amplitude_4 <= scatter_word[47:32];
    phase_4 <= scatter_word[63:48];
  end

  // rotate, partial products
  always_ff @(posedge pipeline_clk) begin
    x_cos_low_5 <= x_4 * $signed({1'b0, cos_aspect[7:0]});
    x_cos_high_5 <= x_4 * $signed(cos_aspect[15:8]);
    y_sin_low_5 <= y_4 * $signed({1'b0, sin_aspect[7:0]});
    y_sin_high_5 <= y_4 * $signed(sin_aspect[15:8]);
    amplitude_5 <= amplitude_4;
    phase_5 <= phase_4 + 16'd32;
  end

  // sum the products and add the range offset
  // The offset goes in at 2^-22 bin, so the floor shift applies to the
  // whole sum and matches a shift of the products alone.
  always_ff @(posedge pipeline_clk) begin
    range_6 <= 33'((39'(x_cos_low_5) + (39'(x_cos_high_5) <<< 8) + 39'(y_sin_low_5) + (39'(y_sin_high_5) <<< 8) +
                    (39'($signed(offset)) <<< 6)) >>> 6);
    amplitude_6 <= amplitude_5;
    phase_6 <= phase_5;
  end

  // multiply by K, partial products
  // Only the low 36 bits of the product reach the phase, so the upper
  // partial products are cut to the bits below 2^36.
  always_ff @(posedge pipeline_clk) begin
    k_part0_7 <= {7'd0, k} * {24'd0, range_6[6:0]};
    k_part1_7 <= 29'({6'd0, k} * {24'd0, range_6[12:7]});
    k_part2_7 <= 23'(k * {18'd0, range_6[18:13]});
    k_part3_7 <= 17'(k * {18'd0, range_6[24:19]});
    in_range[7] <= range_6[32:25] == 8'd0;
    bin[7] <= range_6[24:16];
    amplitude_7 <= amplitude_6;
    phase_7 <= phase_6;
  end

  // add the start phase and round to the table angle
  // The aspect token enters here, in a free slot after the last lookup of
  // the previous pulse, and shares the table, the fold and the amplitude
  // multipliers with the scatterers.
  always_ff @(posedge pipeline_clk) begin
    if (aspect_valid) begin
      angle_8 <= aspect_index;
    end else begin
      angle_8 <= 10'(({5'd0, k_part0_7} + {k_part1_7, 7'd0} + {k_part2_7, 13'd0} + {k_part3_7, 19'd0} +
                      {phase_7, 20'd0}) >> 26);
    end
    amplitude_8 <= amplitude_7;
  end

  assign lookup_req = scatter_flag[8] | aspect_flag[8];
  assign lookup_addr = angle_8[7:0];

  // follow the table read
  always_ff @(posedge pipeline_clk) begin
    quadrant_9 <= angle_8[9:8];
    quadrant_10 <= quadrant_9;
    quadrant_11 <= quadrant_10;
    amplitude_9 <= amplitude_8;
    amplitude_10 <= amplitude_9;
    amplitude_11 <= amplitude_10;
    table_word_11 <= table_rdata;
  end

  // fold the quadrant
  assign table_sin = table_word_11[15:0];
  assign table_cos = table_word_11[31:16];

  always_ff @(posedge pipeline_clk) begin
    case (quadrant_11)
      2'd0: begin
        cos_12 <= table_cos;
        sin_12 <= table_sin;
      end
      2'd1: begin
        cos_12 <= negate(table_sin);
        sin_12 <= table_cos;
      end
      2'd2: begin
        cos_12 <= negate(table_cos);
        sin_12 <= negate(table_sin);
      end
      default: begin
        cos_12 <= table_sin;
        sin_12 <= negate(table_cos);
      end
    endcase
    if (aspect_flag[11]) begin
      factor_12 <= delta;
    end else begin
      factor_12 <= {1'b0, amplitude_11};
    end
  end

  // scale by amplitude or aspect step, partial products
  always_ff @(posedge pipeline_clk) begin
    i_low_13 <= factor_12 * {17'd0, cos_12[7:0]};
    i_high_13 <= $signed({1'b0, factor_12}) * $signed(cos_12[15:8]);
    q_low_13 <= factor_12 * {17'd0, sin_12[7:0]};
    q_high_13 <= $signed({1'b0, factor_12}) * $signed(sin_12[15:8]);
    cos_13 <= cos_12;
    sin_13 <= sin_12;
  end

  // sum the partial products with the rounding bias
  assign round_bias = aspect_flag[13] ? 34'sd8388608 : 34'sd32768;

  always_ff @(posedge pipeline_clk) begin
    i_product_14 <= 18'(($signed({9'd0, i_low_13}) + (34'(i_high_13) <<< 8) + round_bias) >>> 16);
    q_product_14 <= 18'(($signed({9'd0, q_low_13}) + (34'(q_high_13) <<< 8) + round_bias) >>> 16);
    cos_14 <= cos_13;
    sin_14 <= sin_13;
  end

  // carry bin and range check
  always_ff @(posedge pipeline_clk) begin
    in_range[LAST:8] <= in_range[LAST-1:7];
    bin[LAST:8] <= bin[LAST-1:7];
  end

  // refine the aspect to first order
  assign cos_correction = q_product_14[17:8];
  assign sin_correction = i_product_14[17:8];
  assign cos_refined = 17'(cos_14) - 17'(cos_correction);
  assign sin_refined = 17'(sin_14) + 17'(sin_correction);

  always_ff @(posedge pipeline_clk) begin
    if (aspect_flag[LAST]) begin
      cos_aspect <= saturate(cos_refined);
      sin_aspect <= saturate(sin_refined);
    end
  end

  // hold the end token's shift
  always_ff @(posedge clk) begin
    if (end_valid) begin
      token_shift <= end_shift;
    end
  end

  // form the contribution or end token
  always_comb begin
    contribution[42] = end_flag[LAST];
    contribution[41] = scatter_flag[LAST] & in_range[LAST];
    contribution[40:32] = bin[LAST];
    if (end_flag[LAST]) begin
      contribution[31:0] = {27'd0, token_shift};
    end else begin
      contribution[31:0] = {q_product_14[15:0], i_product_14[15:0]};
    end
  end

  // register one copy per slice
  // The keep attribute stops synthesis from merging the four equal
  // registers, which the floorplan places apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_copy0 <= '0;
    end else begin
      bcast_copy0 <= contribution;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_copy1 <= '0;
    end else begin
      bcast_copy1 <= contribution;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_copy2 <= '0;
    end else begin
      bcast_copy2 <= contribution;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_copy3 <= '0;
    end else begin
      bcast_copy3 <= contribution;
    end
  end

  assign bcast_end = {bcast_copy3[42], bcast_copy2[42], bcast_copy1[42], bcast_copy0[42]};
  assign bcast_valid = {bcast_copy3[41], bcast_copy2[41], bcast_copy1[41], bcast_copy0[41]};
  assign bcast_bin = {bcast_copy3[40:32], bcast_copy2[40:32], bcast_copy1[40:32], bcast_copy0[40:32]};
  assign bcast_data = {bcast_copy3[31:0], bcast_copy2[31:0], bcast_copy1[31:0], bcast_copy0[31:0]};

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 16'sd32767;
    end
    return -value;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
