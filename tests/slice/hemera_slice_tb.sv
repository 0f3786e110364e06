// HEMERA-RTS slice testbench

`timescale 1ns / 1ps

module hemera_slice_tb;

  localparam int OUTPUTS = 128;
  localparam int WINDOW = 191;
  localparam int TAPS = 64;
  localparam int MAX_LINES = 16;

  // Slice register map
  localparam logic [7:0] REG_TAP_INDEX = 8'h00;
  localparam logic [7:0] REG_TAP0 = 8'h01;
  localparam logic [7:0] REG_TAP_APPLY = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h0C;

  // Inputs change and outputs are sampled this long after each clock edge
  localparam real CORE_DRIVE_NS = 1.0;
  localparam real RING_DRIVE_NS = 2.0;

  // slice_ready bounds in clk cycles
  // The sweep writes 256 words after the two-flop synchronizer, and the clear
  // writes 191 words at one a cycle from the end of the convolution, which
  // comes before the line's last sample leaves. A token reaches slice_ready
  // through the input register and the bank pointer, three cycles after the
  // cycle in which it is driven.
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 264;
  localparam int CLEAR_LIMIT = 200;
  localparam int READY_LAG = 4;

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts off the core clock's grid
  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  logic bcast_valid = 1'b0;
  logic [8:0] bcast_bin = 9'd0;
  logic [31:0] bcast_data = 32'd0;
  logic bcast_end = 1'b0;
  wire slice_ready;
  wire echo_valid;
  logic echo_ready = 1'b0;
  wire [31:0] echo_data;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_start = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_start;
  logic [1:0] slice_id = 2'd1;

  hemera_slice dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_valid(bcast_valid),
    .bcast_bin(bcast_bin),
    .bcast_data(bcast_data),
    .bcast_end(bcast_end),
    .slice_ready(slice_ready),
    .echo_valid(echo_valid),
    .echo_ready(echo_ready),
    .echo_data(echo_data),
    .ring_in_data(ring_in_data),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_start(ring_out_start),
    .slice_id(slice_id)
  );

  // Bench state
  string test_name = "steady";
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 60000;
  bit armed = 1'b0;
  int unsigned random_state = 32'h2545_f491;
  int unsigned ready_state = 32'h9e37_79b9;

  always @(posedge clk) cycle = cycle + 1;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void flag(string text);
    errors = errors + 1;
    $display("[%0d] ERROR %s", cycle, text);
    if (errors >= 12) begin
      $display("[%0d] %s: too many errors, stopping", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[%0d] %s: watchdog expired", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Step to the drive point after the next clk edge
  task automatic tick();
    @(posedge clk);
    #(CORE_DRIVE_NS);
  endtask

  // Taps as written through the ring
  logic [15:0] tap_i [TAPS];
  logic [15:0] tap_q [TAPS];

  // Lines in flight
  // Line n uses bank n mod 2 counted from the last core reset, so the bank
  // for the next pulse is clear once line lines_sent - 2 has left.
  logic [31:0] expected [MAX_LINES][OUTPUTS];
  int left_cycle [MAX_LINES];
  int lines_sent = 0;
  int line_base = 0;
  int line_head = 0;
  int sample_index = 0;
  int lines_checked = 0;
  int token_cycle = -1000;
  int release_cycle = 0;
  bit in_reset = 1'b1;
  int ready_flagged = -1;

  // Echo ready pattern
  int ready_mode = 0;
  int hold_until = -1;
  int burst_left = 0;
  bit burst_state = 1'b0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [31:0] last_data = 32'd0;

  function automatic int unsigned ready_next();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_state;
  endfunction

  function automatic void take_sample(logic [31:0] data);
    int line;
    if (line_head >= lines_sent) begin
      flag($sformatf("echo sample %08x with no line expected", data));
      return;
    end
    line = line_head % MAX_LINES;
    if (data !== expected[line][sample_index])
      flag($sformatf("line %0d sample %0d got %08x expected %08x", line_head, sample_index, data,
                     expected[line][sample_index]));
    sample_index = sample_index + 1;
    if (sample_index == OUTPUTS) begin
      left_cycle[line] = cycle;
      note($sformatf("line %0d left", line_head));
      line_head = line_head + 1;
      lines_checked = lines_checked + 1;
      sample_index = 0;
    end
  endfunction

  // Compare slice_ready with the state of the bank for the next pulse
  function automatic void check_ready();
    int two_back;
    int due;
    two_back = lines_sent - 2;
    if (cycle <= release_cycle + SWEEP_CYCLES) begin
      if (slice_ready !== 1'b0 && ready_flagged != -2) begin
        flag($sformatf("slice_ready %b %0d cycles after rst_n rose, during the bank sweep", slice_ready,
                       cycle - release_cycle));
        ready_flagged = -2;
      end
      return;
    end
    if (cycle < token_cycle + READY_LAG) return;
    if (two_back >= line_base && line_head <= two_back) begin
      if (slice_ready !== 1'b0 && ready_flagged != lines_sent) begin
        flag($sformatf("slice_ready %b after the token of line %0d, with %0d samples of line %0d still to leave",
                       slice_ready, lines_sent - 1, (line_head == two_back) ? OUTPUTS - sample_index : OUTPUTS,
                       two_back));
        ready_flagged = lines_sent;
      end
      return;
    end
    due = release_cycle + SWEEP_LIMIT;
    if (token_cycle + READY_LAG > due) due = token_cycle + READY_LAG;
    if (two_back >= line_base && left_cycle[two_back % MAX_LINES] + CLEAR_LIMIT > due)
      due = left_cycle[two_back % MAX_LINES] + CLEAR_LIMIT;
    if (cycle >= due && slice_ready !== 1'b1 && ready_flagged != lines_sent) begin
      flag($sformatf("slice_ready %b with the bank for line %0d clear", slice_ready, lines_sent));
      ready_flagged = lines_sent;
    end
  endfunction

  // Port monitor and echo_ready driver
  always @(posedge clk) begin
    #(CORE_DRIVE_NS);
    if (armed) begin
      if (in_reset) begin
        if (slice_ready !== 1'b0) flag("slice_ready high while rst_n is low");
        if (echo_valid !== 1'b0) flag("echo_valid high while rst_n is low");
      end else begin
        if (last_valid && last_ready) begin
          take_sample(last_data);
        end else if (last_valid && (echo_valid !== 1'b1 || echo_data !== last_data)) begin
          flag($sformatf("echo sample %08x changed to %08x (valid %b) before it was taken", last_data, echo_data,
                         echo_valid));
        end
        check_ready();
      end
    end

    // drive echo_ready
    if (cycle < hold_until) begin
      echo_ready = 1'b0;
    end else if (ready_mode == 0) begin
      echo_ready = 1'b1;
    end else begin
      if (burst_left == 0) begin
        burst_state = !burst_state;
        burst_left = 1 + int'(ready_next() % (burst_state ? 40 : 25));
      end
      burst_left = burst_left - 1;
      echo_ready = burst_state && (ready_next() % 4 != 0);
    end
    last_valid = !in_reset && echo_valid === 1'b1;
    last_ready = echo_ready;
    last_data = echo_data;
  end

  // Model the window and the convolution
  int window_i [WINDOW];
  int window_q [WINDOW];

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] scale(longint sum, int shift);
    longint rounding;
    rounding = (shift == 0) ? 64'sd0 : (64'sd1 <<< (shift - 1));
    return sat16((sum + rounding) >>> shift);
  endfunction

  int zero_samples;
  int saturated_parts;

  function automatic void reference_line(int line, int shift);
    longint sum_i;
    longint sum_q;
    longint x_i;
    longint x_q;
    longint h_i;
    longint h_q;
    for (int j = 0; j < OUTPUTS; j++) begin
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        x_i = longint'(window_i[j + 63 - k]);
        x_q = longint'(window_q[j + 63 - k]);
        h_i = longint'($signed(tap_i[k]));
        h_q = longint'($signed(tap_q[k]));
        sum_i = sum_i + h_i * x_i - h_q * x_q;
        sum_q = sum_q + h_i * x_q + h_q * x_i;
      end
      expected[line % MAX_LINES][j] = {scale(sum_q, shift), scale(sum_i, shift)};
      if (expected[line % MAX_LINES][j] == 32'd0) zero_samples = zero_samples + 1;
      for (int part = 0; part < 2; part++) begin
        if (expected[line % MAX_LINES][j][16 * part +: 16] inside {16'h7fff, 16'h8000})
          saturated_parts = saturated_parts + 1;
      end
    end
  endfunction

  // Draw contribution parts, a fifth of them at full scale
  function automatic logic [15:0] random_part();
    case (random_below(10))
      0: return 16'h7fff;
      1: return 16'h8000;
      default: return 16'($signed(16'(random_next())) >>> random_below(9));
    endcase
  endfunction

  function automatic void accumulate(logic [8:0] bin, logic [31:0] data);
    int word;
    word = int'(bin) - 128 * int'(slice_id) + 63;
    if (word < 0 || word >= WINDOW) return;
    window_i[word] = int'($signed(sat16(longint'(window_i[word]) + longint'($signed(data[15:0])))));
    window_q[word] = int'($signed(sat16(longint'(window_q[word]) + longint'($signed(data[31:16])))));
  endfunction

  task automatic idle_broadcast();
    bcast_valid = 1'b0;
    bcast_end = 1'b0;
    bcast_bin = 9'(random_next());
    bcast_data = random_next();
  endtask

  // Send count contributions and the end token, and queue the line they give
  task automatic send_pulse(int count, int shift);
    int base;
    int bin;
    logic [8:0] recent [2];
    base = 128 * int'(slice_id);
    recent[0] = 9'(base);
    recent[1] = 9'(base);
    for (int w = 0; w < WINDOW; w++) begin
      window_i[w] = 0;
      window_q[w] = 0;
    end

    // pick bins around the window, with repeats one and two back
    for (int n = 0; n < count; n++) begin
      if (random_below(6) == 0) begin
        idle_broadcast();
        repeat (1 + random_below(3)) tick();
      end
      case (random_below(10))
        0: bin = random_below(512);
        1, 2: bin = int'(recent[0]);
        3: bin = int'(recent[1]);
        default: bin = base - 70 + random_below(206);
      endcase
      if (bin < 0) bin = 0;
      if (bin > 511) bin = 511;
      bcast_valid = 1'b1;
      bcast_end = 1'b0;
      bcast_bin = 9'(bin);
      bcast_data = {random_part(), random_part()};
      accumulate(bcast_bin, bcast_data);
      recent[1] = recent[0];
      recent[0] = bcast_bin;
      tick();
    end

    // send the token in a cycle of its own
    bcast_valid = 1'b0;
    bcast_end = 1'b1;
    bcast_bin = 9'(random_next());
    bcast_data = {27'(random_next()), 5'(shift)};
    zero_samples = 0;
    saturated_parts = 0;
    reference_line(lines_sent, shift);
    lines_sent = lines_sent + 1;
    token_cycle = cycle;
    note($sformatf("line %0d sent: %0d contributions, shift %0d, %0d zero samples, %0d saturated parts", lines_sent - 1,
                   count, shift, zero_samples, saturated_parts));
    tick();
    idle_broadcast();
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!(cycle >= token_cycle + READY_LAG && cycle > release_cycle + SWEEP_CYCLES && slice_ready === 1'b1)) begin
      if (cycle - start > limit) begin
        flag($sformatf("slice_ready still low after %0d cycles", limit));
        return;
      end
      tick();
    end
  endtask

  function automatic int random_shift();
    case (random_below(12))
      0: return 0;
      1: return 31;
      2, 3: return random_below(32);
      4, 5, 6: return 8 + random_below(5);
      default: return 15 + random_below(6);
    endcase
  endfunction

  task automatic run_pulses(int pulses, int gap);
    for (int p = 0; p < pulses; p++) begin
      wait_ready(20000);
      repeat (random_below(gap + 1)) tick();
      send_pulse((p % 3 == 2) ? 0 : 1 + random_below(60), random_shift());
    end
  endtask

  task automatic drain_lines(int limit);
    int start;
    start = cycle;
    while (line_head < lines_sent) begin
      if (cycle - start > limit) begin
        flag($sformatf("%0d lines still to leave after %0d cycles", lines_sent - line_head, limit));
        return;
      end
      tick();
    end
    // no sample may follow, and slice_ready must rise with both banks clear
    repeat (CLEAR_LIMIT + 100) tick();
    if (slice_ready !== 1'b1) flag("slice_ready low with every line gone");
  endtask

  // Ring frames through the slice's own node
  logic [2:0] node;

  task automatic ring_frame(bit write, logic [7:0] address, logic [7:0] data, output logic [7:0] reply,
                            output bit served);
    logic [7:0] sent [4];
    logic [7:0] back [4];
    bit framed;
    sent[0] = {write, 4'b0000, node};
    sent[1] = address;
    sent[2] = data;
    sent[3] = {6'(random_next()), 2'b00};
    framed = 1'b1;
    for (int t = 0; t <= 4; t++) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (t > 0) begin
        back[t - 1] = ring_out_data;
        if (ring_out_start !== (t == 1)) framed = 1'b0;
      end
      ring_in_start = (t == 0);
      ring_in_data = (t < 4) ? sent[t] : 8'h00;
    end
    if (!framed || back[0] !== sent[0] || back[1] !== sent[1] || back[3][7:1] !== sent[3][7:1])
      flag($sformatf("ring frame %02x %02x %02x %02x came back as %02x %02x %02x %02x (start %b)", sent[0], sent[1],
                     sent[2], sent[3], back[0], back[1], back[2], back[3], framed));
    served = back[3][0] === 1'b1;
    if ((write || !served) && back[2] !== sent[2])
      flag($sformatf("ring frame %02x %02x: data %02x came back as %02x", sent[0], sent[1], sent[2], back[2]));
    reply = back[2];
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] reply;
    bit served;
    ring_frame(1'b1, address, data, reply, served);
    if (!served) flag($sformatf("write of %02x to address %02x not served", data, address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] data);
    bit served;
    ring_frame(1'b0, address, 8'(random_next()), data, served);
    if (!served) flag($sformatf("read of address %02x not served", address));
  endtask

  // Release ring_rst_n between edges and send a write of TAP_INDEX whose
  // header is sampled at the second ring_clk edge after it. The two-flop
  // synchronizer still holds the node, so the frame is lost.
  task automatic early_frame();
    logic [7:0] bytes [4];
    logic [7:0] index;
    int starts;
    bytes[0] = {1'b1, 4'b0000, node};
    bytes[1] = REG_TAP_INDEX;
    bytes[2] = 8'h2a;
    bytes[3] = 8'h00;
    @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b0;
    #(40.0 * 8);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    starts = 0;
    for (int t = 0; t < 8; t++) begin
      #(RING_DRIVE_NS);
      if (ring_out_start === 1'b1) starts = starts + 1;
      ring_in_start = (t == 0);
      ring_in_data = (t < 4) ? bytes[t] : 8'h00;
      @(posedge ring_clk);
    end
    if (starts != 0) flag("a frame sent in the second ring_clk cycle after ring_rst_n rose came back");
    ring_read(REG_TAP_INDEX, index);
    if (index !== 8'h00) flag($sformatf("TAP_INDEX reads %02x after the lost frame, expected the default 00", index));
    else note("the frame sent in the second ring_clk cycle after ring_rst_n rose was lost");
  endtask

  // Write all 64 taps, each apply repeated until served
  task automatic load_taps();
    logic [7:0] staged [4];
    logic [7:0] bytes [4];
    logic [7:0] reply;
    bit served;
    int attempts;
    int start;

    // draw the taps, with the extremes at both ends
    for (int k = 0; k < TAPS; k++) begin
      tap_i[k] = 16'(random_next());
      tap_q[k] = 16'(random_next());
    end
    tap_i[0] = 16'h8000;
    tap_q[0] = 16'h8000;
    tap_i[TAPS - 1] = 16'h7fff;
    tap_q[TAPS - 1] = 16'h8001;

    for (int b = 0; b < 4; b++) staged[b] = 8'h00;
    ring_write(REG_TAP_INDEX, 8'h00);
    for (int k = 0; k < TAPS; k++) begin
      bytes[0] = tap_i[k][7:0];
      bytes[1] = tap_i[k][15:8];
      bytes[2] = tap_q[k][7:0];
      bytes[3] = tap_q[k][15:8];
      for (int b = 0; b < 4; b++) begin
        if (bytes[b] != staged[b]) ring_write(REG_TAP0 + 8'(b), bytes[b]);
        staged[b] = bytes[b];
      end
      attempts = 0;
      served = 1'b0;
      while (!served && attempts < 50) begin
        ring_frame(1'b1, REG_TAP_APPLY, 8'h00, reply, served);
        attempts = attempts + 1;
      end
      if (!served) flag($sformatf("apply of tap %0d never served", k));
    end

    // read back the staging registers
    ring_read(REG_TAP_INDEX, reply);
    if (reply !== 8'h00) flag($sformatf("TAP_INDEX reads %02x after 64 applies, expected 00", reply));
    for (int b = 0; b < 4; b++) begin
      ring_read(REG_TAP0 + 8'(b), reply);
      if (reply !== staged[b]) flag($sformatf("TAP%0d reads %02x, expected %02x", b, reply, staged[b]));
    end

    // wait for the last tap to reach the SRAM
    start = cycle;
    do begin
      ring_read(REG_STATUS, reply);
      if (cycle - start > 2000) begin
        flag("tap write still pending after 2000 cycles");
        break;
      end
    end while (reply[0] !== 1'b0);
    note("64 taps written");
  endtask

  // Resets
  task automatic core_reset(int cycles);
    tick();
    #(period_ns * 0.37);
    in_reset = 1'b1;
    last_valid = 1'b0;
    rst_n = 1'b0;
    line_head = lines_sent;
    line_base = lines_sent;
    sample_index = 0;
    note("rst_n low, lines in flight lost");
    #(period_ns * cycles);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_flagged = -1;
    in_reset = 1'b0;
    tick();
  endtask

  task automatic power_up();
    repeat (4) tick();
    armed = 1'b1;
    repeat (16) tick();
    #(period_ns * 0.37);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    in_reset = 1'b0;
    tick();
  endtask

  // Runs
  task automatic run_steady();
    note("echo_ready high, pulses as soon as slice_ready allows");
    ready_mode = 0;
    run_pulses(7, 20);
    drain_lines(8000);
  endtask

  task automatic run_stall();
    note("echo_ready in bursts, then held for 4000 cycles past the end of a convolution");
    ready_mode = 1;
    run_pulses(4, 40);
    hold_until = cycle + 4000;
    run_pulses(3, 40);
    drain_lines(20000);
  endtask

  task automatic run_reset();
    note("rst_n while a line streams and the next one waits, then pulses on the retained taps");
    ready_mode = 1;
    run_pulses(3, 10);
    repeat (1200) tick();
    core_reset(12);
    run_pulses(3, 10);
    note("test_mode high");
    test_mode = 1'b1;
    run_pulses(2, 10);
    drain_lines(20000);
    test_mode = 1'b0;
  endtask

  initial begin
    int slice;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("slice=%d", slice)) slice_id = 2'(slice);
    node = 3'd1 + {1'b0, slice_id};
    random_state = random_state ^ (32'(slice_id) << 24) ^ 32'(test_name.len() * 7919);
    idle_broadcast();
    power_up();
    note($sformatf("out of reset, slice %0d", slice_id));
    early_frame();
    load_taps();
    case (test_name)
      "steady": run_steady();
      "stall": run_stall();
      "reset": run_reset();
      default: flag($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d lines checked, %0d errors", lines_checked, errors));
    if (lines_checked == 0) flag("no line was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
