--- a/rtl/top/hemera.sv
+++ b/rtl/top/hemera.sv
@@ -54,6 +54,7 @@
   logic             front_busy;
   logic             end_in_flight;
   logic             end_sent;
+  logic             line_end;
 
   // memories
   logic [3:0]       bank_req;
@@ -136,6 +137,7 @@
     .front_busy      (front_busy),
     .end_in_flight   (end_in_flight),
     .end_sent        (end_sent),
+    .line_end        (line_end),
     .core_ready      (core_ready),
     .set_request     (core_request),
     .load_allow      (load_allow),
@@ -254,7 +256,8 @@
     .slice_ready (slice_echo_ready),
     .echo_valid  (echo_valid),
     .echo_ready  (echo_ready),
-    .echo_data   (echo_data)
+    .echo_data   (echo_data),
+    .line_end    (line_end)
   );
 
   hemera_top_registers u_registers (
--- a/rtl/top/hemera_echo_collect.sv
+++ b/rtl/top/hemera_echo_collect.sv
@@ -9,7 +9,8 @@
   output logic [3:0]       slice_ready,
   output logic             echo_valid,
   input  logic             echo_ready,
-  output logic [31:0]      echo_data
+  output logic [31:0]      echo_data,
+  output logic             line_end
 );
 
   localparam int DEPTH = 4;
@@ -60,6 +61,17 @@
     end
   end
 
+  // mark the last sample of each line leaving the slices
+  // Slice 3 frees its bank only once its last sample has left, so the mark
+  // never comes before the line's bank is released.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_end <= 1'b0;
+    end else begin
+      line_end <= move & (current == 2'd3) & (sample_count == 7'd127);
+    end
+  end
+
   // buffer the samples
   // The slice ready is a flop, so a sample can arrive one edge after the
   // buffer fills. The ready therefore needs a free entry after the edge.
--- a/rtl/top/hemera_pulse_control.sv
+++ b/rtl/top/hemera_pulse_control.sv
@@ -14,6 +14,7 @@
   input  logic        front_busy,
   input  logic        end_in_flight,
   input  logic        end_sent,
+  input  logic        line_end,
   output logic        core_ready,
   output logic        set_request,
   output logic        load_allow,
@@ -53,18 +54,34 @@
   logic        slices_ok;
   logic        set_received;
   logic [3:0]  slices_seen;
+  logic [1:0]  lines_open;
 
   // accept one motion word per pulse
   // The ready flop falls on the accepting edge itself, so a second word can
   // never arrive behind a held one and the port needs no skid register. The
-  // next word is accepted once the reads of the previous pulse are done.
+  // next word is accepted once the reads of the previous pulse are done and
+  // at most one earlier line is still to leave the slices. A word accepted
+  // while two lines held both banks would wait a whole line for a bank, and
+  // its first echo would come too late.
   assign motion_accept = motion_valid & motion_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       motion_ready <= 1'b0;
     end else begin
-      motion_ready <= rst_sample_n & core_ready & (state == IDLE) & ~word_valid & ~motion_accept;
+      motion_ready <= rst_sample_n & core_ready & (state == IDLE) & ~word_valid & ~motion_accept &
+                      (~lines_open[1] | line_end);
+    end
+  end
+
+  // count the accepted lines whose last sample has not left the slices
+  always_ff @(posedge clk) begin
+    if (!rst_sample_n) begin
+      lines_open <= 2'd0;
+    end else if (motion_accept & ~line_end) begin
+      lines_open <= lines_open + 2'd1;
+    end else if (line_end & ~motion_accept) begin
+      lines_open <= lines_open - 2'd1;
     end
   end
 
