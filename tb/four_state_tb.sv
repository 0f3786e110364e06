// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  // Reset held for twice its minimum of 8 ring_clk cycles
  localparam int RESET_RING_CYCLES = 16;
  localparam int RUN_CYCLES = 2000;
  localparam real DRIVE_NS = 1.0;

  // Clocks, the ring clock off the core clock's grid
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Inputs, every one at a known value
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       echo_ready = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic       ring_in_start = 1'b0;

`ifdef FOUR_STATE_SLICE
  logic [1:0]  scan_in = 2'b00;
  wire  [1:0]  scan_out;
  wire         slice_ready;
  wire         echo_valid;
  wire  [31:0] echo_data;
  wire  [7:0]  ring_out_data;
  wire         ring_out_start;

  hemera_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bcast_valid    (1'b0),
    .bcast_bin      (9'd0),
    .bcast_data     (32'd0),
    .bcast_end      (1'b0),
    .slice_ready    (slice_ready),
    .echo_valid     (echo_valid),
    .echo_ready     (echo_ready),
    .echo_data      (echo_data),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .slice_id       (2'd1)
  );

  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"slice_ready", "echo_valid", "ring_out_start", "ring_out_data", "scan_out"};
  wire [15:0] outputs [OUTPUTS];
  assign outputs[0] = {15'd0, slice_ready};
  assign outputs[1] = {15'd0, echo_valid};
  assign outputs[2] = {15'd0, ring_out_start};
  assign outputs[3] = {8'd0, ring_out_data};
  assign outputs[4] = {14'd0, scan_out};
  wire ready = slice_ready;
  string ready_name = "slice_ready";
`else
  logic        load_valid = 1'b0;
  logic [31:0] load_data = 32'd0;
  logic        motion_valid = 1'b0;
  logic [63:0] motion_data = 64'd0;
  logic [9:0]  scan_in = 10'd0;
  wire  [9:0]  scan_out;
  wire         load_ready;
  wire         motion_ready;
  wire         echo_valid;
  wire  [31:0] echo_data;
  wire  [7:0]  ring_out_data;
  wire         ring_out_start;

  hemera dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .motion_valid   (motion_valid),
    .motion_ready   (motion_ready),
    .motion_data    (motion_data),
    .echo_valid     (echo_valid),
    .echo_ready     (echo_ready),
    .echo_data      (echo_data),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start)
  );

  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"load_ready", "motion_ready", "echo_valid", "ring_out_start", "ring_out_data",
                             "scan_out"};
  wire [15:0] outputs [OUTPUTS];
  assign outputs[0] = {15'd0, load_ready};
  assign outputs[1] = {15'd0, motion_ready};
  assign outputs[2] = {15'd0, echo_valid};
  assign outputs[3] = {15'd0, ring_out_start};
  assign outputs[4] = {8'd0, ring_out_data};
  assign outputs[5] = {6'd0, scan_out};
  wire ready = load_ready & motion_ready;
  string ready_name = "load_ready and motion_ready";
`endif

  // Check every control output once a cycle, between the edges of both clocks
  int unknown [OUTPUTS];
  int first_cycle [OUTPUTS];
  int cycle = 0;
  int ready_cycle = -1;
  logic checking = 1'b0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_cycle[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      if (ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          if (unknown[i] == 0) begin
            $display("four_state: %s is %b at cycle %0d after reset", names[i], outputs[i], cycle);
            first_cycle[i] = cycle;
          end
          unknown[i] = unknown[i] + 1;
        end
      end
    end
  end

  // Hold both resets with the clocks running, release them, and run on
  int failures;

  initial begin
    $display("four_state: resets asserted for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    #DRIVE_NS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0.1f ns, running %0d cycles", $realtime, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("four_state: %-14s known in all %0d cycles", names[i], cycle);
      end else begin
        $display("four_state: %-14s unknown in %0d of %0d cycles, first at cycle %0d", names[i], unknown[i],
                 cycle, first_cycle[i]);
        failures++;
      end
    end
    if (ready_cycle >= 0) begin
      $display("four_state: %s high from cycle %0d after reset", ready_name, ready_cycle);
    end else begin
      $display("four_state: %s stayed low for all %0d cycles", ready_name, cycle);
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS: %0d control outputs known after reset", OUTPUTS);
    end else begin
      $display("FOUR_STATE FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
