--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -30,8 +30,8 @@
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
-  // Release 2.1
-  localparam logic [7:0] REVISION_VALUE = 8'h21;
+  // Release 2.2
+  localparam logic [7:0] REVISION_VALUE = 8'h22;
 
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
@@ -250,6 +250,7 @@
   int lines_checked = 0;
   int lines_lost = 0;
   int accept_cycle [MAX_PULSES];
+  int offer_cycle [MAX_PULSES];
   int first_sample_cycle [MAX_PULSES];
   int line_samples [MAX_PULSES];
   bit line_accepted [MAX_PULSES];
@@ -1040,6 +1041,7 @@
     motion_pulse = p;
     motion_data = pulse_motion(p);
     motion_valid = 1'b1;
+    offer_cycle[p] = cycle;
     forever begin
       if (motion_ready === 1'b1 && rst_n === 1'b1) begin
         resets = core_resets;
@@ -1143,23 +1145,84 @@
 
   // Runs
 
+  // The specification's limits on the time a pulse takes and on its first echo
+  localparam int PULSE_CYCLES_MAX = 4400;
+  localparam int ECHO_LATENCY_MAX = 4400;
+
+  // The workload's own pulses, then those of the sustained case, each word offered in the cycle after the previous
+  // one was accepted
   task automatic run_workload();
     int interval;
     int latency;
-    watchdog_cycles = 120000;
+    int worst_interval;
+    int worst_latency;
+    int count;
+    int count_pulses [int];
+    int count_latency [int];
+    int count_latency_pulse [int];
+    int count_interval [int];
+    int count_interval_pulse [int];
+    watchdog_cycles = 40000 + 10000 * pulse_total;
     gapless_check = 1'b1;
     run_pulses(0, pulse_total - 1);
     drain_lines(60000);
-    interval = 0;
-    latency = 0;
-    for (int p = 2; p < pulse_total; p++) begin
-      if (accept_cycle[p] - accept_cycle[p - 1] > interval) interval = accept_cycle[p] - accept_cycle[p - 1];
+
+    // Print every miss, since the figures follow them
+    finishing = 1'b1;
+    for (int p = 1; p < pulse_total; p++) begin
+      if (offer_cycle[p] != accept_cycle[p - 1] + 1)
+        flag($sformatf("bench: pulse %0d offered %0d cycles after pulse %0d was accepted", p,
+                       offer_cycle[p] - accept_cycle[p - 1], p - 1));
     end
+
+    // Check every interval and every first echo
+    worst_interval = 0;
+    worst_latency = 0;
     for (int p = 0; p < pulse_total; p++) begin
-      if (first_sample_cycle[p] - accept_cycle[p] > latency) latency = first_sample_cycle[p] - accept_cycle[p];
+      count = pulse_count(p);
+      if (!count_pulses.exists(count)) begin
+        count_pulses[count] = 0;
+        count_interval[count] = -1;
+        count_latency[count] = -1;
+      end
+      count_pulses[count] = count_pulses[count] + 1;
+
+      if (p + 1 < pulse_total) begin
+        interval = accept_cycle[p + 1] - accept_cycle[p];
+        if (interval > PULSE_CYCLES_MAX)
+          flag($sformatf("pulse %0d (count %0d): pulse_cycles %0d to the motion word of pulse %0d, over %0d", p, count,
+                         interval, p + 1, PULSE_CYCLES_MAX));
+        if (interval > worst_interval) worst_interval = interval;
+        if (interval > count_interval[count]) begin
+          count_interval[count] = interval;
+          count_interval_pulse[count] = p;
+        end
+      end
+
+      if (first_sample_cycle[p] >= 0) begin
+        latency = first_sample_cycle[p] - accept_cycle[p];
+        if (latency > ECHO_LATENCY_MAX)
+          flag($sformatf("pulse %0d (count %0d): echo_latency_cycles %0d, over %0d", p, count, latency,
+                         ECHO_LATENCY_MAX));
+        if (latency > worst_latency) worst_latency = latency;
+        if (latency > count_latency[count]) begin
+          count_latency[count] = latency;
+          count_latency_pulse[count] = p;
+        end
+      end
+    end
+
+    // Worst figures by count, then over the run
+    foreach (count_pulses[c]) begin
+      if (count_latency[c] >= 0)
+        note($sformatf("count %0d, %0d pulses: worst first echo %0d cycles (pulse %0d)", c, count_pulses[c],
+                       count_latency[c], count_latency_pulse[c]));
+      if (count_interval[c] >= 0)
+        note($sformatf("count %0d, %0d pulses: worst interval %0d cycles (pulse %0d)", c, count_pulses[c],
+                       count_interval[c], count_interval_pulse[c]));
     end
-    $display("FIGURE pulse_cycles %0d", interval);
-    $display("FIGURE echo_latency_cycles %0d", latency);
+    $display("FIGURE pulse_cycles %0d", worst_interval);
+    $display("FIGURE echo_latency_cycles %0d", worst_latency);
     finish_run();
   endtask
 
@@ -1167,6 +1230,9 @@
   // The top keeps six samples behind its port, so slice 3 still holds the
   // rest and has issued every read of its bank. That bank stays busy until
   // they leave, so the waiting pulse, which needs it, may not read yet.
+  // From release 2.2 the top takes no motion word while two earlier lines are
+  // still to leave the slices, so the waiting word must stay unaccepted and
+  // the load port, which then serves no pulse, may be ready.
   localparam int HOLD_LEFT = 9;
   localparam int HOLD_CYCLES = 800;
 
@@ -1176,15 +1242,18 @@
     script_ready = 1'b0;
     repeat (2) tick();
     taken = line_samples[p];
-    if (!line_accepted[waiting]) flag($sformatf("bench: pulse %0d not accepted before the hold", waiting));
+    if (!line_accepted[waiting - 1] || motion_pulse < waiting)
+      flag($sformatf("bench: pulse %0d not offered behind pulse %0d before the hold", waiting, waiting - 1));
+    if (line_accepted[waiting])
+      flag($sformatf("pulse %0d accepted before the hold while lines %0d and %0d were open", waiting, p, waiting - 1));
     if (LINE - taken < 7 || LINE - taken > 10)
       flag($sformatf("bench: port held with %0d samples of line %0d left", LINE - taken, p));
     note($sformatf("echo port held with %0d samples of line %0d left, pulse %0d waiting", LINE - taken, p, waiting));
     repeat (HOLD_CYCLES) begin
       tick();
-      if (load_ready !== 1'b0 || motion_ready !== 1'b0) begin
-        flag($sformatf("pulse %0d read while %0d samples of line %0d were held (load_ready %b, motion_ready %b)",
-                       waiting, LINE - taken, p, load_ready, motion_ready));
+      if (motion_ready !== 1'b0) begin
+        flag($sformatf("motion_ready %b while %0d samples of line %0d were held and pulse %0d waited", motion_ready,
+                       LINE - taken, p, waiting));
         break;
       end
     end
@@ -2318,7 +2387,7 @@
 
   // Case files and dispatch
   // The revision, token and unmapped runs have no case of their own and take the pulses of ring_reset, onebin and
-  // ring.
+  // ring. The workload run also takes the pulses of sustained, every count back to back, after its own.
   function automatic string case_name(string name);
     if (name == "revision") return "ring_reset";
     if (name == "token") return "onebin";
@@ -2326,6 +2395,56 @@
     return name;
   endfunction
 
+  function automatic string added_case_name(string name);
+    if (name == "workload") return "sustained";
+    return "";
+  endfunction
+
+  // Read a second case behind the first, moving its scene, table and tap set numbers past those in use
+  task automatic append_case(string name);
+    string folder;
+    int first;
+    int scenes;
+    int tables;
+    int tapsets;
+    folder = {"tests/cases/", name, "/"};
+    first = pulse_total;
+    scenes = 0;
+    tables = 0;
+    tapsets = 0;
+    for (int p = 0; p < first; p++) begin
+      if (pulse_scene(p) >= scenes) scenes = pulse_scene(p) + 1;
+      if (pulse_table(p) >= tables) tables = pulse_table(p) + 1;
+      if (pulse_tapset(p) >= tapsets) tapsets = pulse_tapset(p) + 1;
+    end
+    $readmemh({folder, "scene.hex"}, scene_mem, scenes * SCATTERERS);
+    $readmemh({folder, "table.hex"}, table_mem, tables * TABLE_WORDS);
+    $readmemh({folder, "taps.hex"}, taps_mem, tapsets * TAP_WORDS);
+    $readmemh({folder, "pulses.hex"}, pulse_mem, first);
+    $readmemh({folder, "expect.hex"}, expect_mem, first * LINE);
+
+    // Renumber the added pulses
+    while (pulse_total < MAX_PULSES && pulse_mem[pulse_total] !== '1) begin
+      pulse_mem[pulse_total][119:112] = pulse_mem[pulse_total][119:112] + 8'(tables);
+      pulse_mem[pulse_total][111:104] = pulse_mem[pulse_total][111:104] + 8'(scenes);
+      pulse_mem[pulse_total][103:96] = pulse_mem[pulse_total][103:96] + 8'(tapsets);
+      if (pulse_table(pulse_total) >= MAX_TABLES || pulse_scene(pulse_total) >= MAX_SCENES ||
+          pulse_tapset(pulse_total) >= MAX_TAPSETS) begin
+        $display("ERROR %s does not fit behind %0d pulses of %0d scenes, %0d tables and %0d tap sets", folder, first,
+                 scenes, tables, tapsets);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      pulse_total = pulse_total + 1;
+    end
+    if (pulse_total == first) begin
+      $display("ERROR no pulses in %spulses.hex", folder);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    $display("[0] %s: pulses %0d to %0d from %s", test_name, first, pulse_total - 1, folder);
+  endtask
+
   initial begin
     string folder;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2346,6 +2465,8 @@
       $display("BENCH FAIL");
       $finish;
     end
+    // +case_alone leaves the added case out, for the power run on the workload's own pulses
+    if (added_case_name(test_name) != "" && !$test$plusargs("case_alone")) append_case(added_case_name(test_name));
 
     power_up();
     case (test_name)
