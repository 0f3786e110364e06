// Slice convolver

module hemera_slice_convolver #(
  parameter int TAPS_PER_CYCLE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic [1:0]  bank_full,
  output logic        start_valid,
  output logic        start_bank,
  output logic        done_valid,
  output logic        done_bank,
  input  logic        end_valid,
  input  logic        end_bank,
  input  logic [4:0]  end_shift,
  input  logic        tap_valid,
  input  logic [5:0]  tap_index,
  input  logic [31:0] tap_word,
  output logic        tap_busy,
  output logic        tap_req,
  output logic        tap_write,
  output logic [5:0]  tap_addr,
  output logic [63:0] tap_wdata,
  output logic [63:0] tap_wmask,
  input  logic [31:0] tap_data,
  output logic [1:0]  sample_req,
  output logic [7:0]  sample_addr,
  input  logic [31:0] sample_data_a,
  input  logic [31:0] sample_data_b,
  output logic [1:0]  writeback_req,
  output logic [7:0]  writeback_addr,
  output logic [31:0] writeback_data,
  output logic [7:0]  written_count
);

  localparam int LANES = TAPS_PER_CYCLE;
  localparam int GROUPS = (128 + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LAST_STEP = 62 + LANES;
  localparam int LAST_OUTPUT = GROUPS * LANES - 1;
  localparam logic [7:0] FIRST_SAMPLE = 8'(62 + LANES);
  localparam logic [7:0] GROUP_ADVANCE = 8'(62 + 2 * LANES);

  // sample and tap sequencer
  // These registers drive the tap memory, which keeps its contents through a
  // core reset, so they reset synchronously from the sampled reset.
  logic       active;
  logic       line_bank;
  logic       next_bank;
  logic [6:0] step;
  logic [GROUP_BITS-1:0] group;
  logic       tap_pending;
  logic [5:0] pending_index;
  logic [31:0] pending_word;
  logic       start_now;
  logic       tap_write_now;
  logic       tap_step;

  assign tap_write_now = ~active & tap_pending;
  assign start_now = ~active & ~tap_pending & bank_full[next_bank];
  if (LANES == 1) begin : g_tap_step_all
    assign tap_step = active;
  end else begin : g_tap_step_late
    assign tap_step = active & (step >= 7'(LANES - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      active <= 1'b0;
      line_bank <= 1'b0;
      next_bank <= 1'b0;
      step <= '0;
      group <= '0;
      sample_addr <= '0;
      tap_pending <= 1'b0;
    end else begin
      if (tap_valid) begin
        tap_pending <= 1'b1;
      end else if (tap_write_now) begin
        tap_pending <= 1'b0;
      end

      if (start_now) begin
        active <= 1'b1;
        line_bank <= next_bank;
        next_bank <= ~next_bank;
        step <= '0;
        group <= '0;
        sample_addr <= FIRST_SAMPLE;
      end else if (active) begin
        if (step == 7'(LAST_STEP)) begin
          step <= '0;
          group <= group + GROUP_BITS'(1);
          sample_addr <= sample_addr + GROUP_ADVANCE;
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            active <= 1'b0;
          end
        end else begin
          step <= step + 7'd1;
          sample_addr <= sample_addr - 8'd1;
        end
      end
    end
  end

  // hold the transferred tap
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      pending_index <= tap_index;
      pending_word <= tap_word;
    end
  end

  assign tap_busy = tap_pending;
  assign start_valid = start_now;
  assign start_bank = next_bank;

  // tap memory requests
  assign tap_req = tap_step | tap_write_now;
  assign tap_write = ~active;
  assign tap_addr = active ? 6'(step - 7'(LANES - 1)) : pending_index;
  assign tap_wdata = {32'h0000_0000, pending_word};
  assign tap_wmask = {32'h0000_0000, 32'hffff_ffff};

  always_comb begin
    sample_req = 2'b00;
    sample_req[line_bank] = active;
  end

  // align control with the read data
  logic [3:1] sample_flag;
  logic [3:1] bank_flag;
  logic [5:1] mac_flag;
  logic [5:1] first_flag;
  logic [5:1] last_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_flag <= '0;
      bank_flag <= '0;
      mac_flag <= '0;
      first_flag <= '0;
      last_flag <= '0;
    end else begin
      sample_flag <= {sample_flag[2:1], active};
      bank_flag <= {bank_flag[2:1], line_bank};
      mac_flag <= {mac_flag[4:1], tap_step};
      first_flag <= {first_flag[4:1], active & (step == 7'(LANES - 1))};
      last_flag <= {last_flag[4:1], active & (step == 7'(LAST_STEP))};
    end
  end

  // keep the shift of each finished line
  logic [4:0] line_shift [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_shift[0] <= '0;
      line_shift[1] <= '0;
    end else if (end_valid) begin
      line_shift[end_bank] <= end_shift;
    end
  end

  // start every sum at the rounding constant of its line
  // Adding 2^(S-1) with the first product leaves only the shift and the
  // saturation for the output stage.
  logic [4:0]  start_shift;
  logic [38:0] rounding;

  assign start_shift = line_shift[next_bank];

  always_ff @(posedge clk) begin
    if (start_now) begin
      rounding <= (start_shift == 5'd0) ? 39'd0 : (39'd1 << (start_shift - 5'd1));
    end
  end

  // gate the lanes between lines
  logic lane_clk;

  hemera_clock_gate u_cg_lanes (
    .clk       (clk),
    .enable    (sample_flag[3] | mac_flag[4] | mac_flag[5]),
    .test_mode (test_mode),
    .gclk      (lane_clk)
  );

  // decode the tap once for all lanes
  // The Booth digits are registered because every lane multiplies by them,
  // and their fanout would otherwise sit in front of the partial products.
  logic [23:0] digits_i;
  logic [23:0] digits_q;
  logic [23:0] tap_digits_i;
  logic [23:0] tap_digits_q;

  hemera_slice_booth_digits u_digits_i (
    .multiplier (tap_data[15:0]),
    .digits     (digits_i)
  );

  hemera_slice_booth_digits u_digits_q (
    .multiplier (tap_data[31:16]),
    .digits     (digits_q)
  );

  always_ff @(posedge lane_clk) begin
    tap_digits_i <= digits_i;
    tap_digits_q <= digits_q;
  end

  // sample delay line, one stage per lane
  logic [31:0] lane_sample [LANES];
  logic [38:0] lane_total_i [LANES];
  logic [38:0] lane_total_q [LANES];

  always_ff @(posedge lane_clk) begin
    lane_sample[0] <= bank_flag[3] ? sample_data_b : sample_data_a;
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : g_delay
    always_ff @(posedge lane_clk) begin
      lane_sample[lane] <= lane_sample[lane - 1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hemera_slice_mac_lane u_lane (
      .clk          (lane_clk),
      .sample       (lane_sample[lane]),
      .tap_digits_i (tap_digits_i),
      .tap_digits_q (tap_digits_q),
      .accumulate   (mac_flag[5]),
      .first        (first_flag[5]),
      .rounding     (rounding),
      .total_i      (lane_total_i[lane]),
      .total_q      (lane_total_q[lane])
    );
  end

  // take the lanes one per cycle after a group
  // Every lane holds its total for as many cycles as there are lanes, until
  // the first product of the next group, so no copy is needed.
  logic [LANES-1:0] lane_turn;
  logic             out_bank;
  logic [7:0]       out_index;
  logic             turn_valid;
  logic [38:0]      turn_i;
  logic [38:0]      turn_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_turn[0] <= 1'b0;
    end else begin
      lane_turn[0] <= mac_flag[5] & last_flag[5];
    end
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : g_turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_turn[lane] <= 1'b0;
      end else begin
        lane_turn[lane] <= lane_turn[lane - 1];
      end
    end
  end

  assign turn_valid = |lane_turn;

  always_comb begin
    turn_i = '0;
    turn_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      turn_i = turn_i | ({39{lane_turn[lane]}} & lane_total_i[lane]);
      turn_q = turn_q | ({39{lane_turn[lane]}} & lane_total_q[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank <= 1'b0;
      out_index <= '0;
    end else if (turn_valid) begin
      if (out_index == 8'(LAST_OUTPUT)) begin
        out_index <= '0;
        out_bank <= ~out_bank;
      end else begin
        out_index <= out_index + 8'd1;
      end
    end
  end

  // shift, saturate and write back
  logic       write_valid;
  logic       write_last;
  logic       write_bank;
  logic       write_keep;
  logic [4:0] turn_shift;

  assign turn_shift = line_shift[out_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_keep <= 1'b0;
    end else begin
      write_valid <= turn_valid;
      write_keep <= turn_valid & (out_index < 8'd128);
    end
  end

  always_ff @(posedge clk) begin
    write_last <= out_index == 8'(LAST_OUTPUT);
    write_bank <= out_bank;
    writeback_addr <= out_index;
    writeback_data[15:0] <= shift_saturate(turn_i, turn_shift);
    writeback_data[31:16] <= shift_saturate(turn_q, turn_shift);
  end

  always_comb begin
    writeback_req = 2'b00;
    writeback_req[write_bank] = write_keep;
  end

  assign done_valid = write_valid & write_last;
  assign done_bank = write_bank;

  // count outputs of the line now written back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
    end else if (done_valid) begin
      written_count <= '0;
    end else if (write_keep) begin
      written_count <= written_count + 8'd1;
    end
  end

  function automatic logic [15:0] shift_saturate(input logic [38:0] value, input logic [4:0] shift);
    logic [38:0] shifted;
    shifted = 39'($signed(value) >>> shift);
    if (shifted[38:15] == {24{shifted[38]}}) begin
      shift_saturate = shifted[15:0];
    end else begin
      shift_saturate = shifted[38] ? 16'h8000 : 16'h7fff;
    end
  endfunction

endmodule
