--- a/tb/hpt_tb.sv
+++ b/tb/hpt_tb.sv
@@ -4276,10 +4276,9 @@
   // writer time to read a line that it has just issued. While a window is open and until it drains, a
   // cycle with axi_wready 1 and no beat while a line waits is a gap. The window drains in the first cycle
   // in which no line waits. Valid and ready are sampled at the falling edge, where they show the next
-  // handshake. A beat that waited in its collar register through the stall makes the read behind it
-  // repeat, so one gap is allowed in the first W_REREAD cycles after a stall and none after them.
+  // handshake. Every gap fails, the first cycles after a stall included, where a beat held in its collar
+  // register through the stall must not cost a ready cycle.
   localparam int W_LEAD = 8;
-  localparam int W_REREAD = 3;
   localparam int W_RATE_CYCLES = 800;
 
   // The plan's drain B / (4 - R) counts every record made, including those still on their way to
@@ -4301,8 +4300,8 @@
   longint w_open_cycle = 0;
   longint w_window_cycles = 0;
   longint w_window_beats = 0;
+  longint w_examined = 0;
   longint w_gaps = 0;
-  longint w_reread_gaps = 0;
   longint w_drained = -1;
   longint w_drained_beats = 0;
 
@@ -4321,10 +4320,9 @@
       if (w_open) begin
         w_window_cycles++;
         w_window_beats += beat;
-        if (w_drained < 0 && waiting && axi_wready === 1'b1 && !beat) begin
-          if (cycle - w_open_cycle < W_REREAD)
-            w_reread_gaps++;
-          else
+        if (w_drained < 0 && waiting && axi_wready === 1'b1) begin
+          w_examined++;
+          if (!beat)
             w_gaps++;
         end
         if (w_drained < 0 && !waiting) begin
@@ -4352,8 +4350,8 @@
     w_open_cycle = cycle;
     w_window_cycles = 0;
     w_window_beats = 0;
+    w_examined = 0;
     w_gaps = 0;
-    w_reread_gaps = 0;
     w_drained = -1;
     w_drained_beats = 0;
   endfunction
@@ -4399,10 +4397,10 @@
 
   function automatic void w_gap_check(string what);
     if (w_gaps != 0)
-      fail($sformatf("%s: %0d cycles with axi_wready 1 and no W beat while an issued line waited", what, w_gaps));
-    if (w_reread_gaps > 1)
-      fail($sformatf("%s: %0d cycles with no W beat in the first %0d cycles after the stall, one re-read allowed",
-                     what, w_reread_gaps, W_REREAD));
+      fail($sformatf("%s: %0d of %0d cycles with axi_wready 1 while an issued line waited carried no W beat", what,
+                     w_gaps, w_examined));
+    if (w_examined == 0)
+      fail($sformatf("%s: no cycle with axi_wready 1 while an issued line waited, so no W beat was checked", what));
   endfunction
 
   // W stopped, then the rest of the backlog sent with no new records
@@ -4444,9 +4442,9 @@
     note($sformatf("%s: backlog %0d records at the end of the stall, %0d W beats in the %0d cycles after it", what,
                    backlog, w_window_beats, w_window_cycles));
     $display("FIGURE w_beats_per_cycle_stall_%0d %0.3f", length, real'(w_window_beats) / real'(w_window_cycles));
-    if (w_window_beats + w_reread_gaps != w_window_cycles || w_reread_gaps > 1)
-      fail($sformatf("%s: %0d W beats in the %0d cycles after the stall, one a cycle expected after one re-read",
-                     what, w_window_beats, w_window_cycles));
+    if (w_window_beats != w_window_cycles)
+      fail($sformatf("%s: %0d W beats in the %0d cycles after the stall, one a cycle expected", what,
+                     w_window_beats, w_window_cycles));
 
     @(negedge clk);
     traffic_stop();
