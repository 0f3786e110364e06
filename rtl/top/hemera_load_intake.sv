// Scatterer and table load

module hemera_load_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sample_n,
  input  logic        allow,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [31:0] load_data,
  input  logic        set_valid,
  input  logic [12:0] set_data,
  output logic        idle,
  output logic        write_valid,
  output logic        write_table,
  output logic [11:0] write_addr,
  output logic [63:0] write_data
);

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [2:0]  apply_delay;
  logic [12:0] set_hold;
  logic        apply;
  logic        target_table;
  logic [11:0] pointer;
  logic        second_beat;
  logic [31:0] first_beat;

  hemera_skid_buffer #(
    .WIDTH (32)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sample_n (rst_sample_n),
    .allow        (allow),
    .in_valid     (load_valid),
    .in_ready     (load_ready),
    .in_data      (load_data),
    .out_valid    (beat_valid),
    .out_data     (beat_data),
    .out_take     (beat_valid),
    .empty        (idle)
  );

  // hold the load set, then apply it three edges later
  // The transfer's word is copied here first because its core side resets
  // asynchronously. A copy torn by a core reset is never applied, since the
  // sampled reset clears the delay line before it reaches the pointer.
  always_ff @(posedge clk) begin
    if (set_valid) begin
      set_hold <= set_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      apply_delay <= 3'b000;
    end else begin
      apply_delay <= {apply_delay[1:0], set_valid};
    end
  end

  assign apply = apply_delay[2];

  // step the pointer, two beats per scatterer or one per table word
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      target_table <= 1'b0;
      pointer <= 12'd0;
      second_beat <= 1'b0;
    end else if (apply) begin
      target_table <= set_hold[12];
      pointer <= set_hold[12] ? {4'd0, set_hold[7:0]} : set_hold[11:0];
      second_beat <= 1'b0;
    end else if (beat_valid) begin
      if (target_table) begin
        pointer[7:0] <= pointer[7:0] + 8'd1;
      end else if (second_beat) begin
        pointer <= pointer + 12'd1;
        second_beat <= 1'b0;
      end else begin
        second_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & ~target_table & ~second_beat) begin
      first_beat <= beat_data;
    end
  end

  // present the write to the memories
  assign write_valid = beat_valid & (target_table | second_beat);
  assign write_table = target_table;
  assign write_addr = pointer;
  assign write_data = {beat_data, first_beat};

endmodule
