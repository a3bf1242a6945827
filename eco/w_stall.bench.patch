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
@@ -4301,11 +4300,38 @@
   longint w_open_cycle = 0;
   longint w_window_cycles = 0;
   longint w_window_beats = 0;
+  longint w_examined = 0;
   longint w_gaps = 0;
-  longint w_reread_gaps = 0;
   longint w_drained = -1;
   longint w_drained_beats = 0;
 
+  // REPEATED SHORT STALLS
+  // Case C: W_REPEAT_COUNT stalls of W_REPEAT_LENGTH cycles, one every W_REPEAT_PERIOD cycles from case
+  // cycle 1 on, under new pages on every channel from case cycle 0 until W_REPEAT_TAIL cycles after the
+  // last stall. The stalls add up to two thirds of STALL_CYCLES, so the backlog that they leave fits in
+  // staging, the link FIFOs and the victim queues only while every other ready cycle carries a beat. A
+  // line waits here from W_REPEAT_LEAD cycles after its AW handshake, when its first beat is due with AW
+  // ready, because the backlog of the first stalls is too short for a line to wait W_LEAD cycles.
+  localparam int W_REPEAT_LEAD = 3;
+  localparam int W_REPEAT_PERIOD = 32;
+  localparam int W_REPEAT_LENGTH = 2;
+  localparam int W_REPEAT_COUNT = 2 * STALL_CYCLES / 3 / W_REPEAT_LENGTH;
+  localparam int W_REPEAT_TAIL = 300;
+  localparam int W_REPEAT_CYCLES = W_REPEAT_PERIOD * (W_REPEAT_COUNT - 1) + 1 + W_REPEAT_LENGTH + W_REPEAT_TAIL;
+
+  bit     w_repeat_open = 1'b0;
+  longint w_repeat_origin = 0;
+  bit     w_repeat_stalled = 1'b0;
+  longint w_repeat_stall_from = 0;
+  longint w_repeat_resumed = 0;
+  int     w_repeat_stalls = 0;
+  longint w_repeat_stall_cycles = 0;
+  int     w_repeat_misplaced = 0;
+  longint w_repeat_examined = 0;
+  longint w_repeat_gaps = 0;
+  longint w_repeat_first_gap = -1;
+  longint w_repeat_first_gap_after = -1;
+
   always @(negedge clk) begin
     bit beat;
     bit waiting;
@@ -4321,10 +4347,9 @@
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
@@ -4332,6 +4357,38 @@
           w_drained_beats = w_window_beats;
         end
       end
+
+      // stalls of case C, each placed and timed, and every ready cycle while a line waits
+      if (w_repeat_open) begin
+        if (axi_wready !== 1'b1) begin
+          if (!w_repeat_stalled) begin
+            w_repeat_stalled = 1'b1;
+            w_repeat_stall_from = cycle;
+            w_repeat_stalls++;
+            if ((cycle - w_repeat_origin) % W_REPEAT_PERIOD != 1 || w_repeat_stalls > W_REPEAT_COUNT)
+              w_repeat_misplaced++;
+          end
+          w_repeat_stall_cycles++;
+        end
+        else begin
+          if (w_repeat_stalled) begin
+            w_repeat_stalled = 1'b0;
+            w_repeat_resumed = cycle;
+            if (cycle - w_repeat_stall_from != W_REPEAT_LENGTH)
+              w_repeat_misplaced++;
+          end
+          if (w_issued.size() != 0 && cycle - w_issued[0] >= W_REPEAT_LEAD) begin
+            w_repeat_examined++;
+            if (!beat) begin
+              if (w_repeat_gaps == 0) begin
+                w_repeat_first_gap = cycle - w_repeat_origin;
+                w_repeat_first_gap_after = w_repeat_stalls == 0 ? -1 : cycle - w_repeat_resumed;
+              end
+              w_repeat_gaps++;
+            end
+          end
+        end
+      end
       if (beat && axi_wlast === 1'b1) begin
         if (w_issued.size() != 0)
           void'(w_issued.pop_front());
@@ -4352,8 +4409,8 @@
     w_open_cycle = cycle;
     w_window_cycles = 0;
     w_window_beats = 0;
+    w_examined = 0;
     w_gaps = 0;
-    w_reread_gaps = 0;
     w_drained = -1;
     w_drained_beats = 0;
   endfunction
@@ -4399,10 +4456,10 @@
 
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
@@ -4444,9 +4501,9 @@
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
@@ -4565,6 +4622,94 @@
                      W_RATE_STALL, W_SECOND_GAP, dropped));
   endtask
 
+  // Case C from a full cache and an empty staging buffer. Case cycle 0 is the first with all four snoops
+  // valid. The monitor is open until the backlog has drained after the snoops stop, and LOST_COUNT0 to 3
+  // must not move.
+  task automatic w_repeated_stalls(output longint dropped);
+    int phase;
+    longint beats_before;
+    longint backlog;
+    longint stop_cycle;
+    longint drain;
+    logic [4:0] ports;
+    logic [31:0] lost_before [4];
+    logic [31:0] lost [4];
+    string what;
+    what = $sformatf("%0d stalls of %0d cycles every %0d cycles at four records a cycle", W_REPEAT_COUNT,
+                     W_REPEAT_LENGTH, W_REPEAT_PERIOD);
+    phase = new_phase(CL_EXACT);
+    cur_phase = phase;
+    for (int n = 0; n < 4; n++)
+      reg_read(A_LOST0 + 16'(n), lost_before[n]);
+    beats_before = w_beats;
+    @(negedge clk);
+    traffic(G_NEWPAGE, W_REPEAT_CYCLES);
+    @(negedge clk);
+    ports = {axi_wready, snoop_valid[3], snoop_valid[2], snoop_valid[1], snoop_valid[0]};
+    if (ports !== 5'b11111)
+      fail($sformatf("%s: wready, snoop_valid[3:0] %05b in case cycle 0, all ones expected", what, ports));
+    w_repeat_origin = cycle;
+    w_repeat_stalled = 1'b0;
+    w_repeat_stalls = 0;
+    w_repeat_stall_cycles = 0;
+    w_repeat_misplaced = 0;
+    w_repeat_examined = 0;
+    w_repeat_gaps = 0;
+    w_repeat_first_gap = -1;
+    w_repeat_first_gap_after = -1;
+    w_repeat_open = 1'b1;
+
+    // W ready low in case cycles k W_REPEAT_PERIOD + 1 to k W_REPEAT_PERIOD + W_REPEAT_LENGTH
+    for (int k = 0; k < W_REPEAT_COUNT; k++) begin
+      while (cycle - w_repeat_origin < W_REPEAT_PERIOD * k)
+        @(negedge clk);
+      wready_mode = 1;
+      repeat (W_REPEAT_LENGTH) @(negedge clk);
+      wready_mode = 0;
+    end
+    wait_traffic_done(W_REPEAT_TAIL + 10);
+
+    // drain with no new records
+    @(negedge clk);
+    stop_cycle = cycle;
+    backlog = phase_offered[phase] - 4 * (w_beats - beats_before);
+    w_window(1'b1);
+    w_drain_wait(stop_cycle, backlog, 0, drain);
+    w_window(1'b0);
+    w_repeat_open = 1'b0;
+    cycles(100);
+    dropped = 0;
+    for (int n = 0; n < 4; n++) begin
+      reg_read(A_LOST0 + 16'(n), lost[n]);
+      dropped += lost[n] - lost_before[n];
+    end
+
+    note($sformatf("%s: %0d stalls of %0d cycles in all, %0d ready cycles while an issued line waited, %0d without a W beat, backlog %0d records at the snoops' stop, drained after %0d cycles",
+                   what, w_repeat_stalls, w_repeat_stall_cycles, w_repeat_examined, w_repeat_gaps, backlog, drain));
+    $display("FIGURE w_repeat_stalls %0d", w_repeat_stalls);
+    $display("FIGURE w_repeat_examined_cycles %0d", w_repeat_examined);
+    $display("FIGURE w_repeat_gaps %0d", w_repeat_gaps);
+    $display("FIGURE w_repeat_drain_cycles %0d", drain);
+    $display("FIGURE w_repeat_dropped %0d", dropped);
+    if (phase_offered[phase] != 4 * W_REPEAT_CYCLES)
+      fail($sformatf("%s: %0d writes offered in the case, %0d expected", what, phase_offered[phase],
+                     4 * W_REPEAT_CYCLES));
+    if (W_REPEAT_COUNT < 1 || w_repeat_stalls != W_REPEAT_COUNT || w_repeat_misplaced != 0 ||
+        w_repeat_stall_cycles != W_REPEAT_LENGTH * W_REPEAT_COUNT)
+      fail($sformatf("%s: %0d stalls of %0d cycles in all seen, %0d off the pattern", what, w_repeat_stalls,
+                     w_repeat_stall_cycles, w_repeat_misplaced));
+    if (w_repeat_examined == 0)
+      fail($sformatf("%s: no ready cycle while an issued line waited, so no W beat was checked", what));
+    if (w_repeat_gaps != 0)
+      fail($sformatf("%s: %0d of %0d ready cycles while an issued line waited carried no W beat, the first in case cycle %0d, %0d cycles after the end of a stall",
+                     what, w_repeat_gaps, w_repeat_examined, w_repeat_first_gap, w_repeat_first_gap_after));
+    w_drain_check(drain, backlog, 0, $sformatf("%s, snoops stopped", what));
+    if (dropped != 0)
+      fail($sformatf("%s: %0d writes dropped, LOST_COUNT0 to 3 moved by %0d, %0d, %0d and %0d, where the stalls add up to %0d of the %0d cycles that the plan absorbs",
+                     what, dropped, lost[0] - lost_before[0], lost[1] - lost_before[1], lost[2] - lost_before[2],
+                     lost[3] - lost_before[3], W_REPEAT_LENGTH * W_REPEAT_COUNT, STALL_CYCLES));
+  endtask
+
   // Every set of every slice holds four pages of a new phase, staging is empty and no line is open. A
   // harvest ends the case before. The first case starts straight from reset.
   task automatic w_prepare(output int fill);
@@ -4583,10 +4728,10 @@
 
   // The stalls of case A end around the point where staging is full, because the phase in which the
   // packer's writes meet W's reads depends on the stall's length and on where the open line starts.
-  localparam int W_CASES = 6;
+  localparam int W_CASES = 7;
 
   task automatic test_w_after_stall();
-    int lengths [W_CASES - 2];
+    int lengths [W_CASES - 3];
     int fill [W_CASES];
     longint dropped [W_CASES];
     longint lost;
@@ -4598,10 +4743,12 @@
       w_prepare(fill[k]);
       w_full_rate(lengths[k], dropped[k]);
     end
+    w_prepare(fill[W_CASES - 3]);
+    w_two_rate(dropped[W_CASES - 3]);
     w_prepare(fill[W_CASES - 2]);
-    w_two_rate(dropped[W_CASES - 2]);
+    w_three_rate(dropped[W_CASES - 2]);
     w_prepare(fill[W_CASES - 1]);
-    w_three_rate(dropped[W_CASES - 1]);
+    w_repeated_stalls(dropped[W_CASES - 1]);
 
     // Pages whose writes were dropped are left to the loss count.
     harvest_quiet();
