// Convolver comparison bench

module convolver_compare_tb;

  localparam int CORNERS = 6;
  localparam logic [15:0] CORNER [CORNERS] = '{16'h0000, 16'h0001, 16'hffff, 16'h7fff, 16'h8000, 16'h8001};

  // clock and core reset
  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_n;
  logic rst_sample_n;

  always #5 clk = ~clk;

  hemera_reset_sync u_reset (
    .clk          (clk),
    .rst_in_n     (rst_in_n),
    .test_mode    (1'b0),
    .rst_n        (rst_n),
    .rst_sample_n (rst_sample_n)
  );

  // inputs of both convolvers
  logic [1:0]  bank_full = 2'b00;
  logic        end_valid = 1'b0;
  logic        end_bank = 1'b0;
  logic [4:0]  end_shift = 5'd0;
  logic        tap_valid = 1'b0;
  logic [5:0]  tap_index = 6'd0;
  logic [31:0] tap_word = 32'd0;
  logic [31:0] sample_data_a;
  logic [31:0] sample_data_b;

  // reference convolver and its tap memory
  logic        reference_start_valid;
  logic        reference_start_bank;
  logic        reference_done_valid;
  logic        reference_done_bank;
  logic        reference_tap_busy;
  logic        reference_tap_req;
  logic        reference_tap_write;
  logic [5:0]  reference_tap_addr;
  logic [63:0] reference_tap_wdata;
  logic [63:0] reference_tap_wmask;
  logic [63:0] reference_tap_rdata;
  logic [31:0] reference_tap_data;
  logic [1:0]  reference_sample_req;
  logic [7:0]  reference_sample_addr;
  logic [1:0]  reference_writeback_req;
  logic [7:0]  reference_writeback_addr;
  logic [31:0] reference_writeback_data;
  logic [7:0]  reference_written_count;

  reference_slice_convolver u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sample_n   (rst_sample_n),
    .test_mode      (1'b0),
    .bank_full      (bank_full),
    .start_valid    (reference_start_valid),
    .start_bank     (reference_start_bank),
    .done_valid     (reference_done_valid),
    .done_bank      (reference_done_bank),
    .end_valid      (end_valid),
    .end_bank       (end_bank),
    .end_shift      (end_shift),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_word       (tap_word),
    .tap_busy       (reference_tap_busy),
    .tap_req        (reference_tap_req),
    .tap_write      (reference_tap_write),
    .tap_addr       (reference_tap_addr),
    .tap_wdata      (reference_tap_wdata),
    .tap_wmask      (reference_tap_wmask),
    .tap_data       (reference_tap_data),
    .sample_req     (reference_sample_req),
    .sample_addr    (reference_sample_addr),
    .sample_data_a  (sample_data_a),
    .sample_data_b  (sample_data_b),
    .writeback_req  (reference_writeback_req),
    .writeback_addr (reference_writeback_addr),
    .writeback_data (reference_writeback_data),
    .written_count  (reference_written_count)
  );

  hemera_sram_1p_64x64 u_reference_taps (
    .clk          (clk),
    .rst_sample_n (rst_sample_n),
    .req          (reference_tap_req),
    .write        (reference_tap_write),
    .addr         (reference_tap_addr),
    .wdata        (reference_tap_wdata),
    .wmask        (reference_tap_wmask),
    .rdata        (reference_tap_rdata)
  );

  always_ff @(posedge clk) begin
    reference_tap_data <= reference_tap_rdata[31:0];
  end

  // convolver under test and its tap memory
  logic        start_valid;
  logic        start_bank;
  logic        done_valid;
  logic        done_bank;
  logic        tap_busy;
  logic        tap_req;
  logic        tap_write;
  logic [5:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [63:0] tap_wmask;
  logic [63:0] tap_rdata;
  logic [31:0] tap_data;
  logic [1:0]  sample_req;
  logic [7:0]  sample_addr;
  logic [1:0]  writeback_req;
  logic [7:0]  writeback_addr;
  logic [31:0] writeback_data;
  logic [7:0]  written_count;

  hemera_slice_convolver u_convolver (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sample_n   (rst_sample_n),
    .test_mode      (1'b0),
    .bank_full      (bank_full),
    .start_valid    (start_valid),
    .start_bank     (start_bank),
    .done_valid     (done_valid),
    .done_bank      (done_bank),
    .end_valid      (end_valid),
    .end_bank       (end_bank),
    .end_shift      (end_shift),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_word       (tap_word),
    .tap_busy       (tap_busy),
    .tap_req        (tap_req),
    .tap_write      (tap_write),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_wmask      (tap_wmask),
    .tap_data       (tap_data),
    .sample_req     (sample_req),
    .sample_addr    (sample_addr),
    .sample_data_a  (sample_data_a),
    .sample_data_b  (sample_data_b),
    .writeback_req  (writeback_req),
    .writeback_addr (writeback_addr),
    .writeback_data (writeback_data),
    .written_count  (written_count)
  );

  hemera_sram_1p_64x64 u_taps (
    .clk          (clk),
    .rst_sample_n (rst_sample_n),
    .req          (tap_req),
    .write        (tap_write),
    .addr         (tap_addr),
    .wdata        (tap_wdata),
    .wmask        (tap_wmask),
    .rdata        (tap_rdata)
  );

  always_ff @(posedge clk) begin
    tap_data <= tap_rdata[31:0];
  end

  // window banks, read on port A with the slice's three-cycle latency
  // The bank that is not being read returns noise, which neither convolver
  // may use.
  logic [31:0] bank [2][256];
  logic [1:0]  read_req_1;
  logic [7:0]  read_addr_1;
  logic [31:0] read_data_2 [2];

  always_ff @(posedge clk) begin
    read_req_1 <= reference_sample_req;
    read_addr_1 <= reference_sample_addr;
    for (int b = 0; b < 2; b++) begin
      read_data_2[b] <= read_req_1[b] ? bank[b][read_addr_1] : 32'($urandom);
    end
    sample_data_a <= read_data_2[0];
    sample_data_b <= read_data_2[1];
  end

  // one sample or tap part, a quarter of them corner values
  function automatic logic [15:0] part();
    if ($urandom_range(3) == 0) begin
      return CORNER[$urandom_range(CORNERS - 1)];
    end
    return 16'($urandom);
  endfunction

  // fill a bank as its line starts
  // A quarter of the lines hold one corner value in every word, which drives
  // the lane totals to their limits.
  always @(negedge clk) begin
    if (reference_start_valid) begin
      logic [31:0] fixed;
      logic        constant_line;
      fixed = {CORNER[$urandom_range(CORNERS - 1)], CORNER[$urandom_range(CORNERS - 1)]};
      constant_line = $urandom_range(3) == 0;
      for (int w = 0; w < 256; w++) begin
        bank[reference_start_bank][w] = constant_line ? fixed : {part(), part()};
      end
    end
  end

  // count and print mismatches
  typedef enum int {
    LANE_TOTALS,
    OUTPUTS,
    TAP_MEMORY
  } mismatch_kind;

  longint cycles = 0;
  int     errors = 0;
  int     total_errors = 0;
  int     output_errors = 0;
  int     memory_errors = 0;
  int     lines = 0;
  int     lines_done = 0;
  int     tap_writes = 0;
  int     resets = 0;
  int     tap_resets = 0;

  task automatic mismatch(input mismatch_kind kind, input string what);
    errors++;
    case (kind)
      LANE_TOTALS: total_errors++;
      OUTPUTS:     output_errors++;
      TAP_MEMORY:  memory_errors++;
    endcase
    if (errors <= 10) begin
      $display("convolver_compare: mismatch at cycle %0d: %s", cycles, what);
    end
  endtask

  // compare every output and the lane totals each cycle
  always @(negedge clk) begin
    cycles++;
    if (start_valid !== reference_start_valid || start_bank !== reference_start_bank
        || done_valid !== reference_done_valid || done_bank !== reference_done_bank
        || tap_busy !== reference_tap_busy) begin
      mismatch(OUTPUTS, "line control");
    end
    if (tap_req !== reference_tap_req || tap_write !== reference_tap_write || tap_addr !== reference_tap_addr) begin
      mismatch(OUTPUTS, "tap request");
    end
    if (tap_wdata !== reference_tap_wdata || tap_wmask !== reference_tap_wmask) begin
      mismatch(OUTPUTS, $sformatf("tap word %h mask %h against %h mask %h", tap_wdata, tap_wmask,
                                  reference_tap_wdata, reference_tap_wmask));
    end
    if (sample_req !== reference_sample_req || sample_addr !== reference_sample_addr) begin
      mismatch(OUTPUTS, "sample request");
    end
    if (writeback_req !== reference_writeback_req || writeback_addr !== reference_writeback_addr
        || writeback_data !== reference_writeback_data || written_count !== reference_written_count) begin
      mismatch(OUTPUTS, $sformatf("write-back %h against %h", writeback_data, reference_writeback_data));
    end
    if (u_convolver.g_lane[0].u_lane.total_i !== u_reference.g_lane[0].u_lane.total_i
        || u_convolver.g_lane[0].u_lane.total_q !== u_reference.g_lane[0].u_lane.total_q
        || u_convolver.g_lane[1].u_lane.total_i !== u_reference.g_lane[1].u_lane.total_i
        || u_convolver.g_lane[1].u_lane.total_q !== u_reference.g_lane[1].u_lane.total_q
        || u_convolver.g_lane[2].u_lane.total_i !== u_reference.g_lane[2].u_lane.total_i
        || u_convolver.g_lane[2].u_lane.total_q !== u_reference.g_lane[2].u_lane.total_q) begin
      mismatch(LANE_TOTALS, "lane totals");
    end
    if (reference_start_valid) begin
      lines++;
    end
    if (reference_done_valid) begin
      lines_done++;
    end
    if (reference_tap_req && reference_tap_write) begin
      tap_writes++;
    end
  end

  // compare the tap memories word by word
  // Bits 63:32 of a tap word are never written, so they must keep their
  // power-up contents.
  logic [63:0] power_up [64];

  task automatic check_memories(input string when);
    logic [63:0] word;
    logic [63:0] reference_word;
    for (int k = 0; k < 64; k++) begin
      word = u_taps.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      reference_word = u_reference_taps.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      if (word !== reference_word) begin
        mismatch(TAP_MEMORY, $sformatf("%s: tap %0d holds %h against %h", when, k, word, reference_word));
      end
      if (word[63:32] !== power_up[k][63:32]) begin
        mismatch(TAP_MEMORY, $sformatf("%s: tap %0d bits 63:32 changed", when, k));
      end
    end
  endtask

  // transfer one tap
  task automatic write_tap(input logic [5:0] index, input logic [31:0] word);
    @(negedge clk);
    tap_valid = 1'b1;
    tap_index = index;
    tap_word = word;
    @(negedge clk);
    tap_valid = 1'b0;
  endtask

  // pulse the core reset, starting anywhere in a cycle
  task automatic core_reset(input int length);
    #($urandom_range(9) + 0.5);
    rst_in_n = 1'b0;
    resets++;
    repeat (length) @(negedge clk);
    rst_in_n = 1'b1;
  endtask

  longint target_cycles;
  int     seed;
  int     calm = 0;
  int     reset_delay = -1;

  // stop a run that no longer advances
  always @(negedge clk) begin
    if (target_cycles > 0 && cycles > target_cycles + 100000) begin
      $display("convolver_compare: watchdog, no end after %0d cycles", cycles);
      $display("CONVOLVER_COMPARE FAIL");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", target_cycles)) begin
      target_cycles = 1000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    calm = $test$plusargs("calm");
    void'($urandom(seed));
    if (calm) begin
      $display("convolver_compare: seed %0d, %0d cycles, few resets", seed, target_cycles);
    end else begin
      $display("convolver_compare: seed %0d, %0d cycles", seed, target_cycles);
    end

    // start both tap memories from the same random contents
    for (int k = 0; k < 64; k++) begin
      power_up[k] = {$urandom, $urandom};
      u_taps.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = power_up[k];
      u_reference_taps.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = power_up[k];
    end

    // leave reset and write every tap before the first line
    repeat (4) @(negedge clk);
    rst_in_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int k = 0; k < 64; k++) begin
      write_tap(6'(k), {part(), part()});
      wait (!reference_tap_busy);
    end
    repeat (4) @(negedge clk);
    check_memories("after the first tap load");
    $display("convolver_compare: 64 taps written, %0d errors", errors);
    $fflush();

    // drive lines, end tokens, tap writes and core resets at random
    while (cycles < target_cycles) begin
      @(negedge clk);
      if ($urandom_range(499) == 0) begin
        bank_full = 2'($urandom);
      end
      if ($urandom_range(99) == 0) begin
        bank_full = 2'b11;
      end
      end_valid = $urandom_range(199) == 0;
      end_bank = 1'($urandom);
      end_shift = 5'($urandom);
      if (!reference_tap_busy && $urandom_range(999) == 0) begin
        tap_valid = 1'b1;
        tap_index = 6'($urandom);
        tap_word = {part(), part()};
        reset_delay = ($urandom_range(calm ? 63 : 7) == 0) ? $urandom_range(4) : -1;
      end else begin
        tap_valid = 1'b0;
      end

      // Place many core resets within four cycles of a tap transfer or in a
      // tap write's own cycle, where a lost write would part the memories.
      if (reset_delay == 0
          || (reference_tap_req && reference_tap_write && $urandom_range(calm ? 31 : 3) == 0)) begin
        tap_resets++;
        reset_delay = -1;
        core_reset($urandom_range(1, 4));
      end else if ($urandom_range(calm ? 499999 : 19999) == 0) begin
        core_reset($urandom_range(1, 8));
      end
      if (reset_delay > 0) begin
        reset_delay--;
      end

      if (cycles % 1000000 == 0) begin
        $display("convolver_compare: %0d cycles, %0d lines, %0d tap writes, %0d resets, %0d errors", cycles, lines,
                 tap_writes, resets, errors);
        $fflush();
      end
    end

    // settle and compare the memories once more
    end_valid = 1'b0;
    tap_valid = 1'b0;
    repeat (8) @(negedge clk);
    check_memories("at the end");
    $write("convolver_compare: %0d cycles, %0d lines started, %0d written back whole, %0d tap writes, ", cycles, lines,
           lines_done, tap_writes);
    $display("%0d resets (%0d near a tap write), %0d errors", resets, tap_resets, errors);
    $display("convolver_compare: errors in lane totals %0d, in outputs %0d, in tap memory words %0d", total_errors,
             output_errors, memory_errors);
    if (errors == 0) begin
      $display("CONVOLVER_COMPARE PASS");
    end else begin
      $display("CONVOLVER_COMPARE FAIL");
    end
    $finish;
  end

endmodule
