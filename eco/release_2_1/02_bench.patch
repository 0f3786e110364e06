--- a/tb/hemera_tb.sv
+++ b/tb/hemera_tb.sv
@@ -30,8 +30,8 @@
   localparam logic [7:0] REG_TAP_INDEX = 8'h00;
   localparam logic [7:0] REG_TAP_APPLY = 8'h05;
 
-  // Release 2.0
-  localparam logic [7:0] REVISION_VALUE = 8'h20;
+  // Release 2.1
+  localparam logic [7:0] REVISION_VALUE = 8'h21;
 
   // Inputs change and outputs are sampled this long after each clock edge
   localparam real CORE_DRIVE_NS = 1.0;
@@ -466,6 +466,19 @@
     frame_status[f] = {7'(random_next()), 1'b0};
   endfunction
 
+  // Addresses that each node implements
+  function automatic bit address_mapped(int node, logic [7:0] address);
+    if (node == 0) return address <= REG_PULSE_APPLY || (address >= REG_LOAD_TARGET && address <= REG_REVISION);
+    if (node <= 4) return address <= REG_TAP_APPLY || address == REG_STATUS;
+    return 1'b0;
+  endfunction
+
+  // A node marks status bit 1 of a frame to its own field whose address it does not implement
+  function automatic bit frame_marked(int f);
+    automatic int node = int'(frame_header[f][2:0]);
+    return frame_status[f][1] || (node <= 4 && !address_mapped(node, frame_address[f]));
+  endfunction
+
   // Track what a served frame changed
   function automatic void track_frame(int f);
     automatic bit write = frame_header[f][7];
@@ -590,9 +603,10 @@
           continue;
         end
         if (reply_header[f] !== frame_header[f] || reply_address[f] !== frame_address[f] ||
-            reply_status[f][7:1] !== frame_status[f][7:1])
-          flag($sformatf("ring frame %02x %02x came back as %02x %02x, status %02x to %02x", frame_header[f],
-                         frame_address[f], reply_header[f], reply_address[f], frame_status[f], reply_status[f]));
+            reply_status[f][7:2] !== frame_status[f][7:2] || reply_status[f][1] !== frame_marked(f))
+          flag($sformatf("ring frame %02x %02x came back as %02x %02x, status %02x to %02x, bit 1 expected %b",
+                         frame_header[f], frame_address[f], reply_header[f], reply_address[f], frame_status[f],
+                         reply_status[f], frame_marked(f)));
         if ((!reply_status[f][0] || frame_header[f][7]) && reply_data[f] !== frame_data[f])
           flag($sformatf("ring frame %02x %02x: data %02x came back as %02x", frame_header[f], frame_address[f],
                          frame_data[f], reply_data[f]));
@@ -1245,6 +1259,125 @@
     finish_run();
   endtask
 
+  // Check bits 1:0 of the status byte of frame f of the last burst
+  function automatic void expect_status(int f, bit served, bit marked);
+    if (reply_seen[f] && (reply_status[f][0] !== served || reply_status[f][1] !== marked))
+      flag($sformatf("%s of %02x to node %0d address %02x: status %02x came back as %02x, expected bit 1 %b, bit 0 %b",
+                     frame_header[f][7] ? "write" : "read", frame_data[f], frame_header[f][2:0], frame_address[f],
+                     frame_status[f], reply_status[f], marked, served));
+  endfunction
+
+  // Frames that name an address their node does not implement, and mapped frames that pass unserved
+  task automatic check_unmapped_frames();
+    logic [7:0] unmapped_top [7] = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h10, 8'h8C, 8'hFF};
+    logic [7:0] unmapped_slice [7] = '{8'h06, 8'h0B, 8'h0D, 8'h0E, 8'h80, 8'h8C, 8'hFF};
+    logic [7:0] address;
+    int frames;
+    int node;
+    int errors_before;
+
+    // Read and write each unmapped address, then read STATUS, all sent with bit 1 clear
+    errors_before = errors;
+    for (node = 0; node <= 4; node++) begin
+      ring_acquire();
+      frames = 0;
+      for (int i = 0; i < 7; i++) begin
+        address = (node == 0) ? unmapped_top[i] : unmapped_slice[i];
+        set_frame(frames, 1'b0, node, address, 8'(random_next()));
+        set_frame(frames + 1, 1'b1, node, address, 8'(random_next()));
+        set_frame(frames + 2, 1'b0, node, REG_STATUS, 8'(random_next()));
+        frames = frames + 3;
+      end
+      for (int f = 0; f < frames; f++) frame_status[f][1] = 1'b0;
+      ring_burst(frames);
+      for (int f = 0; f < frames; f++) expect_status(f, f % 3 == 2, f % 3 != 2);
+      ring_release();
+    end
+    note($sformatf("unmapped reads and writes at nodes 0 to 4 checked, %0d misses", errors - errors_before));
+
+    // Write STATUS at every node and REVISION at node 0
+    errors_before = errors;
+    ring_acquire();
+    for (node = 0; node <= 4; node++) set_frame(node, 1'b1, node, REG_STATUS, 8'(random_next()));
+    set_frame(5, 1'b1, 0, REG_REVISION, 8'(random_next()));
+    for (int f = 0; f < 6; f++) frame_status[f][1] = 1'b0;
+    ring_burst(6);
+    for (int f = 0; f < 6; f++) expect_status(f, 1'b0, 1'b0);
+    ring_release();
+
+    // Send each apply twice, the second while the first is pending
+    ring_acquire();
+    for (int g = 0; g < 6; g++) begin
+      automatic logic [7:0] apply = (g == 0) ? REG_PULSE_APPLY : (g == 1) ? REG_LOAD_APPLY : REG_TAP_APPLY;
+      node = (g < 2) ? 0 : g - 1;
+      set_frame(2 * g, 1'b1, node, apply, 8'h00);
+      set_frame(2 * g + 1, 1'b1, node, apply, 8'h00);
+    end
+    for (int f = 0; f < 12; f++) frame_status[f][1] = 1'b0;
+    ring_burst(12);
+    for (int f = 0; f < 12; f++) expect_status(f, f % 2 == 0, 1'b0);
+    ring_release();
+    wait_status_clear(0, 0, 20000);
+    wait_status_clear(0, 1, 20000);
+    for (int s = 0; s < 4; s++) wait_status_clear(1 + s, 0, 20000);
+    note($sformatf("STATUS and REVISION writes and applies while pending checked, %0d misses", errors - errors_before));
+
+    // Frames to node fields 5 to 7
+    errors_before = errors;
+    ring_acquire();
+    frames = 0;
+    for (node = 5; node < 8; node++) begin
+      for (int i = 0; i < 3; i++) begin
+        address = (i == 0) ? REG_K0 : (i == 1) ? REG_STATUS : 8'h0E;
+        set_frame(frames, 1'b0, node, address, 8'(random_next()));
+        set_frame(frames + 1, 1'b1, node, address, 8'(random_next()));
+        frames = frames + 2;
+      end
+    end
+    for (int f = 0; f < frames; f++) frame_status[f][1] = 1'b0;
+    ring_burst(frames);
+    for (int f = 0; f < frames; f++) expect_status(f, 1'b0, 1'b0);
+    ring_release();
+    note($sformatf("frames to node fields 5 to 7 checked, %0d misses", errors - errors_before));
+
+    // Send status bit 1 set, on its own and with every other bit but 0
+    errors_before = errors;
+    ring_acquire();
+    frames = 0;
+    for (node = 0; node <= 5; node++) begin
+      set_frame(frames, 1'b0, node, (node == 0) ? 8'h05 : 8'h06, 8'(random_next()));
+      set_frame(frames + 1, 1'b1, node, 8'hFF, 8'(random_next()));
+      set_frame(frames + 2, 1'b0, node, REG_STATUS, 8'(random_next()));
+      set_frame(frames + 3, 1'b1, node, REG_STATUS, 8'(random_next()));
+      frames = frames + 4;
+    end
+    for (int f = 0; f < frames; f++) frame_status[f] = (f % 2 == 0) ? 8'h02 : 8'hFE;
+    ring_burst(frames);
+    for (int f = 0; f < frames; f++) expect_status(f, f / 4 <= 4 && f % 4 == 2, 1'b1);
+    ring_release();
+    note($sformatf("status bit 1 sent set checked, %0d misses", errors - errors_before));
+
+    // Send an unmapped frame to each node as the first frame after a ring reset
+    errors_before = errors;
+    for (node = 0; node <= 4; node++) begin
+      @(posedge ring_clk);
+      #13.0;
+      ring_reset(8);
+      ring_acquire();
+      set_frame(0, 1'b0, node, (node == 0) ? 8'h0E : 8'h0D, 8'(random_next()));
+      frame_status[0][1] = 1'b0;
+      ring_burst(1);
+      expect_status(0, 1'b0, 1'b1);
+      if (release_start_edge != 3)
+        flag($sformatf("bench: the frame to node %0d was sampled at ring_clk edge %0d after ring_rst_n, not 3", node,
+                       release_start_edge));
+      ring_release();
+    end
+    wait_status_clear(0, 0, 20000);
+    note($sformatf("unmapped frames first after ring_rst_n checked, %0d misses", errors - errors_before));
+    check_readback("after unmapped frames");
+  endtask
+
   task automatic run_ring();
     logic [7:0] value;
     logic [7:0] status;
@@ -1265,6 +1398,9 @@
       if (status[0] !== 1'b0) flag($sformatf("node %0d STATUS reads %02x after reset", 1 + s, status));
     end
 
+    // Unmapped addresses, and the frames that pass unserved beside them
+    check_unmapped_frames();
+
     // Two complementary patterns in every register
     pattern[0][0] = 8'hA5;
     pattern[0][1] = 8'h5A;
@@ -1327,9 +1463,7 @@
         for (int f = 0; f < MAX_FRAMES; f++) set_frame(f, 1'b0, node, 8'(base + f), 8'(random_next()));
         ring_burst(MAX_FRAMES);
         for (int f = 0; f < MAX_FRAMES; f++) begin
-          if (node == 0) mapped = (base + f <= 4) || (base + f >= 8 && base + f <= 13);
-          else if (node <= 4) mapped = (base + f <= 5) || (base + f == 12);
-          else mapped = 1'b0;
+          mapped = address_mapped(node, 8'(base + f));
           if (mapped && !reply_status[f][0])
             flag($sformatf("read of node %0d address %02x not served", node, base + f));
           if (!mapped && reply_status[f][0])
@@ -2109,6 +2243,18 @@
       expect_unserved(1'b1, 1 + s, REG_REVISION, 8'(random_next()));
     end
     note("slice nodes passed address 0d unserved");
+
+    // Slice nodes mark address 0d, which only node 0 implements
+    ring_acquire();
+    for (int s = 0; s < 4; s++) begin
+      set_frame(2 * s, 1'b0, 1 + s, REG_REVISION, 8'(random_next()));
+      set_frame(2 * s + 1, 1'b1, 1 + s, REG_REVISION, 8'(random_next()));
+    end
+    for (int f = 0; f < 8; f++) frame_status[f][1] = 1'b0;
+    ring_burst(8);
+    for (int f = 0; f < 8; f++) expect_status(f, 1'b0, 1'b1);
+    ring_release();
+    note("slice nodes marked address 0d as unmapped");
     check_readback("after frames to address 0d");
 
     // Reads and writes while pulse 0 reads its scatterers and streams
@@ -2161,11 +2307,22 @@
     finish_run();
   endtask
 
+  // Unmapped frames alone, then a pulse
+  task automatic run_unmapped();
+    watchdog_cycles = 100000;
+    check_unmapped_frames();
+    sync_pulse(0, 1'b0, 1'b0);
+    offer_pulse(0);
+    finish_run();
+  endtask
+
   // Case files and dispatch
-  // The revision and token runs have no case of their own and take the pulses of ring_reset and onebin.
+  // The revision, token and unmapped runs have no case of their own and take the pulses of ring_reset, onebin and
+  // ring.
   function automatic string case_name(string name);
     if (name == "revision") return "ring_reset";
     if (name == "token") return "onebin";
+    if (name == "unmapped") return "ring";
     return name;
   endfunction
 
@@ -2205,6 +2362,7 @@
       "load": run_load();
       "revision": run_revision();
       "token": run_token();
+      "unmapped": run_unmapped();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
