--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -30,8 +30,8 @@
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
-  // Release 2.1
-  localparam logic [7:0] REVISION_VALUE = 8'h21;
+  // Release 3.0
+  localparam logic [7:0] REVISION_VALUE = 8'h30;
 
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
@@ -2318,7 +2318,7 @@
 
   // Case files and dispatch
   // The revision, token and unmapped runs have no case of their own and take the pulses of ring_reset, onebin and
-  // ring.
+  // ring. The edges run also takes the pulses of lanes, the MAC lanes' corners, after its own.
   function automatic string case_name(string name);
     if (name == "revision") return "ring_reset";
     if (name == "token") return "onebin";
@@ -2326,6 +2326,56 @@
     return name;
   endfunction
 
+  function automatic string added_case_name(string name);
+    if (name == "edges") return "lanes";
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
@@ -2346,6 +2396,7 @@
       $display("BENCH FAIL");
       $finish;
     end
+    if (added_case_name(test_name) != "") append_case(added_case_name(test_name));
 
     power_up();
     case (test_name)
