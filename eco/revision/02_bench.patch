--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -26,9 +26,13 @@
   localparam logic [7:0] REG_LOAD_ADDR1 = 8'h0A;
   localparam logic [7:0] REG_LOAD_APPLY = 8'h0B;
   localparam logic [7:0] REG_STATUS = 8'h0C;
+  localparam logic [7:0] REG_REVISION = 8'h0D;
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
+  // Release 1.1
+  localparam logic [7:0] REVISION_VALUE = 8'h11;
+
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
   localparam real RING_DRIVE_NS = 2.0;
@@ -373,6 +377,20 @@
     if (armed && ring_rst_n === 1'b0 && ring_out_start !== 1'b0) flag("ring_out_start high while ring_rst_n is low");
   end
 
+  // Count ring_clk edges after ring_rst_n rises, and note the edge that samples the first start byte
+  int release_edges = 0;
+  int release_start_edge = 0;
+
+  always @(posedge ring_clk) begin
+    if (ring_rst_n !== 1'b1) begin
+      release_edges <= 0;
+      release_start_edge <= 0;
+    end else begin
+      release_edges <= release_edges + 1;
+      if (ring_in_start === 1'b1 && release_start_edge == 0) release_start_edge <= release_edges + 1;
+    end
+  end
+
   // Echo ready pattern
   int ready_mode = 0;
   int ready_percent = 50;
@@ -1304,7 +1322,7 @@
         for (int f = 0; f < MAX_FRAMES; f++) set_frame(f, 1'b0, node, 8'(base + f), 8'(random_next()));
         ring_burst(MAX_FRAMES);
         for (int f = 0; f < MAX_FRAMES; f++) begin
-          if (node == 0) mapped = (base + f <= 4) || (base + f >= 8 && base + f <= 12);
+          if (node == 0) mapped = (base + f <= 4) || (base + f >= 8 && base + f <= 13);
           else if (node <= 4) mapped = (base + f <= 5) || (base + f == 12);
           else mapped = 1'b0;
           if (mapped && !reply_status[f][0])
@@ -1950,11 +1968,123 @@
     finish_run();
   endtask
 
+  // Read REVISION at node 0 with another value in byte 2
+  task automatic check_revision(string when);
+    logic [7:0] data;
+    logic [7:0] value;
+    bit served;
+    data = 8'(random_next());
+    if (data == REVISION_VALUE) data = ~data;
+    ring_single(1'b0, 0, REG_REVISION, data, value, served);
+    if (!served) flag($sformatf("%s: read of REVISION not served", when));
+    else if (value !== REVISION_VALUE)
+      flag($sformatf("%s: REVISION reads %02x, expected %02x", when, value, REVISION_VALUE));
+  endtask
+
+  // Send a frame that no node may serve and check that it comes back as sent
+  task automatic expect_unserved(bit write, int node, logic [7:0] address, logic [7:0] data);
+    logic [7:0] result;
+    bit served;
+    string kind;
+    kind = "read";
+    if (write) kind = "write";
+    ring_single(write, node, address, data, result, served);
+    if (served || result !== data)
+      flag($sformatf("%s of %02x to node %0d address %02x came back with %02x, served %b", kind, data, node, address,
+                     result, served));
+  endtask
+
+  task automatic run_revision();
+    logic [7:0] written [4];
+    int errors_before;
+    int accesses;
+    int reads_reading;
+    int reads_streaming;
+    watchdog_cycles = 100000;
+
+    // Value after power-up
+    errors_before = errors;
+    check_revision("after power-up");
+    if (errors == errors_before) note("REVISION reads 11 after power-up");
+
+    // Writes pass unserved and leave the value
+    written[0] = 8'h00;
+    written[1] = 8'hFF;
+    written[2] = ~REVISION_VALUE;
+    written[3] = REVISION_VALUE ^ 8'h03;
+    for (int i = 0; i < 4; i++) expect_unserved(1'b1, 0, REG_REVISION, written[i]);
+    check_revision("after writes");
+    note("writes to REVISION passed unserved");
+
+    // Slice nodes leave the address to node 0
+    for (int s = 0; s < 4; s++) begin
+      expect_unserved(1'b0, 1 + s, REG_REVISION, 8'(random_next()));
+      expect_unserved(1'b1, 1 + s, REG_REVISION, 8'(random_next()));
+    end
+    note("slice nodes passed address 0d unserved");
+    check_readback("after frames to address 0d");
+
+    // Reads and writes while pulse 0 reads its scatterers and streams
+    sync_pulse(0, 1'b0, 1'b0);
+    offer_pulse(0);
+    accesses = 0;
+    reads_reading = 0;
+    reads_streaming = 0;
+    while (line_samples[0] < LINE) begin
+      if (cycle <= accept_cycle[0] + pulse_count(0)) reads_reading = reads_reading + 1;
+      else if (line_samples[0] > 0) reads_streaming = reads_streaming + 1;
+      if (accesses % 4 == 3) expect_unserved(1'b1, 0, REG_REVISION, 8'(random_next()));
+      else check_revision("during pulse 0");
+      accesses = accesses + 1;
+    end
+    note($sformatf("%0d accesses to REVISION during pulse 0, %0d while it read, %0d while it streamed", accesses,
+                   reads_reading, reads_streaming));
+    if (reads_reading == 0 || reads_streaming == 0) flag("bench: REVISION not accessed in every phase of pulse 0");
+
+    // Read in the first frame allowed after a ring reset
+    note("ring_rst_n, then REVISION in the first frame allowed");
+    @(posedge ring_clk);
+    #13.0;
+    ring_reset(8);
+    check_revision("first frame after ring_rst_n");
+    note($sformatf("first frame after ring_rst_n sampled at ring_clk edge %0d", release_start_edge));
+    if (release_start_edge != 3) flag("bench: that frame was not the first one allowed");
+    wait_status_clear(0, 0, 20000);
+    check_readback("after ring_rst_n");
+
+    // Read while the core alone is in reset, and after it
+    note("rst_n, with REVISION read while it is low");
+    fork
+      begin
+        off_edge();
+        core_reset(200);
+      end
+      begin
+        @(negedge rst_n);
+        repeat (100) tick();
+        check_revision("while rst_n is low");
+      end
+    join
+    wait_core_ready();
+    check_revision("after rst_n");
+
+    // Pulse 1 runs on the defaults that the ring reset applied
+    sync_pulse(1, 1'b1, 1'b0);
+    offer_pulse(1);
+    finish_run();
+  endtask
+
   // Case files and dispatch
+  // The revision run has no case of its own and takes the pulses of ring_reset.
+  function automatic string case_name(string name);
+    if (name == "revision") return "ring_reset";
+    return name;
+  endfunction
+
   initial begin
     string folder;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"tests/cases/", case_name(test_name), "/"};
     for (int p = 0; p < MAX_PULSES; p++) pulse_mem[p] = '1;
     $readmemh({folder, "scene.hex"}, scene_mem);
     $readmemh({folder, "table.hex"}, table_mem);
@@ -1985,6 +2115,7 @@
       "reset_min": run_reset_min();
       "taps": run_taps();
       "load": run_load();
+      "revision": run_revision();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
