--- a/tb/hpt_tb.sv
+++ b/tb/hpt_tb.sv
@@ -57,6 +57,15 @@
   localparam int REFRESH_PERIOD = 3900;
   localparam int REFRESH_IDLE = 295;
 
+  // STAGING DEPTH
+  // The staging buffer holds STAGING_LINES - 1 complete lines and the open line. From an empty buffer a
+  // host stall fills the complete lines, then each slice's six link FIFO entries and its victim queue,
+  // and only then is a write dropped: 640 records, or 160 cycles at four records a cycle.
+  localparam int STAGING_LINES = 64;
+  localparam int VICTIM_DEPTH = 28;
+  localparam int STALL_RECORDS = 8 * (STAGING_LINES - 1) + 4 * (6 + VICTIM_DEPTH);
+  localparam int STALL_CYCLES = STALL_RECORDS / 4;
+
   // CLOCKS AND RESETS
   real period_ns;
   logic clk = 1'b0;
@@ -2396,6 +2405,7 @@
     int phase;
     int pairs;
     int busy;
+    int waiting;
     longint lost;
     longint lost_before;
     int fresh_count;
@@ -2540,6 +2550,77 @@
     log_state("random host end");
     check_losses(lost, 1, "merged pairs and a random host");
 
+    // Each slice in turn sends the harvest's last marker, which waits at its link head behind a full staging
+    // buffer. Hot pages on the late slice's channel hold back its sweep while the other slices sweep and send
+    // their markers. With AW and W stalled, new pages on the other three channels then fill their empty
+    // caches (512 pages each) and make 3 (STALL_CYCLES + 256) records, more than staging and their FIFOs and
+    // queues hold. The late slice sweeps when its channel falls idle. Its marker counts only once packed, so
+    // the line closed with pads when the host resumes must hold it.
+    waiting = new_phase(CL_EXACT);
+    cur_phase = waiting;
+    for (int late = 0; late < 4; late++) begin
+      bit accepted;
+      bit done;
+      longint finish;
+      logic [31:0] dropped_before [4];
+      logic [31:0] value;
+      logic [31:0] status;
+      realtime resumed;
+      for (int n = 0; n < 4; n++)
+        reg_read(A_LOST0 + 16'(n), dropped_before[n]);
+      gen_mode[late] = G_HOT2;
+      gen_count[late] = 0;
+      gen_limit[late] = 0;
+      cycles(20);
+      harvest_start(accepted);
+      cycles(300);
+      @(negedge clk);
+      awready_mode = 1;
+      wready_mode = 1;
+      for (int ch = 0; ch < 4; ch++) begin
+        if (ch == late)
+          continue;
+        gen_base[ch] = (late + 1) << 12;
+        gen_count[ch] = 0;
+        gen_limit[ch] = 512 + STALL_CYCLES + 256;
+        gen_mode[ch] = G_NEWPAGE;
+      end
+      cycles(512 + STALL_CYCLES + 356);
+
+      // A write dropped by each of the other slices shows that staging is full.
+      for (int n = 0; n < 4; n++) begin
+        reg_read(A_LOST0 + 16'(n), value);
+        if ((value != dropped_before[n]) != (n != late))
+          fail($sformatf("LOST_COUNT%0d went from %0d to %0d behind the stall, where every slice but %0d drops",
+                         n, dropped_before[n], value, late));
+      end
+      @(negedge clk);
+      gen_mode[late] = G_IDLE;
+      cycles(400);
+      read_status(status);
+      if (!status[S_BUSY])
+        fail($sformatf("harvest of epoch %0d not busy while slice %0d's marker waits for staging (status %02h)",
+                       bench_epoch, late, status));
+      @(negedge clk);
+      awready_mode = 0;
+      wready_mode = 0;
+      resumed = $realtime;
+      if (accepted) begin
+        harvest_wait(12000, done, finish);
+
+        // The lines that filled staging go ahead of the late marker's line, a beat a cycle on W.
+        note($sformatf("marker of slice %0d had its OKAY %0.1f ns after the host resumed", late,
+                       close_time[bench_epoch] - resumed));
+        if (!close_seen[bench_epoch] || close_time[bench_epoch] - resumed < 2 * (STAGING_LINES - 1) * period_ns)
+          fail($sformatf("marker of slice %0d had its OKAY %0.1f ns after the host resumed, ahead of %0d staged lines",
+                         late, close_time[bench_epoch] - resumed, STAGING_LINES - 1));
+      end
+      log_state($sformatf("last marker from slice %0d behind a full buffer", late));
+      harvest_quiet();
+    end
+    read_lost(lost);
+    check_losses(lost, 1, "last markers behind a full buffer");
+
     // a long stall saturates every LOST_COUNT at 65,535
     traffic(G_NEWPAGE);
     stall(66000, "long stall");
@@ -4123,6 +4204,536 @@
     note($sformatf("%0d stray responses taken", stray_count));
   endtask
 
+  // SECOND TEST OF A RUN
+  // A test with a bring-up of its own follows the run's test once that test has had the checks of a run's
+  // end. Both resets are held while the bench returns to the state in which a run starts. The scoreboard
+  // keeps its phases, so LOST_COUNT covers only those from count_phase on.
+  int count_phase = 1;
+
+  task automatic restart();
+    host_pause();
+    check_bank($sformatf("end of %s", test_name));
+    cycles(20);
+    intake_flush();
+    traffic_stop();
+    @(negedge clk);
+    ring_rst_n = 1'b0;
+    rst_n = 1'b0;
+    cycles(8);
+    void'(orphan_scan());
+    intake_flush();
+
+    // host, bank and slave
+    host_tail = 0;
+    tail_written = 0;
+    last_head = 0;
+    bench_epoch = 0;
+    for (int n = 0; n < 4; n++) begin
+      order_marker_valid[n] = 1'b0;
+      for (int e = 0; e < 16; e++) begin
+        marker_host[n][e] = 0;
+        marker_lost[n][e] = 0;
+      end
+    end
+    epoch_known = 1'b1;
+    counters_known = 1'b1;
+    crs_expect = 2;
+    axi_error_expect = 1'b0;
+    axi_error_time = $realtime;
+    bist_state = 0;
+    bist_flags = '0;
+    bist_flags_before = '0;
+    lines_open = 1'b0;
+    clear_write_counts();
+    awready_mode = 0;
+    wready_mode = 0;
+    b_latency = 4;
+    b_hold = 1'b0;
+    b_allow = 0;
+    err_at_outstanding = 0;
+    err_seq = -1;
+    err_by_id = 1'b0;
+    lost_mode = 1'b0;
+    error_cleared = 1'b0;
+    restarted = 1'b0;
+    ring_drain = 1'b0;
+    aw_expect_valid = 1'b0;
+    aw_block_from = 0;
+    w_block = 1'b0;
+    tail_watch = 1'b0;
+
+    // traffic
+    for (int ch = 0; ch < 4; ch++)
+      gen_base[ch] = 0;
+    fill_pages = 512;
+    fill_repeat = 1;
+    refresh_gaps = 1'b0;
+    count_phase = next_phase;
+  endtask
+
+  // W BEATS AFTER A HOST STALL
+  // A line waits from W_LEAD cycles after its AW handshake until its WLAST handshake, which leaves the
+  // writer time to read a line that it has just issued. While a window is open and until it drains, a
+  // cycle with axi_wready 1 and no beat while a line waits is a gap. The window drains in the first cycle
+  // in which no line waits. Valid and ready are sampled at the falling edge, where they show the next
+  // handshake. A beat that waited in its collar register through the stall makes the read behind it
+  // repeat, so one gap is allowed in the first W_REREAD cycles after a stall and none after them.
+  localparam int W_LEAD = 8;
+  localparam int W_REREAD = 3;
+  localparam int W_RATE_CYCLES = 800;
+
+  // The plan's drain B / (4 - R) counts every record made, including those still on their way to
+  // staging, so the slack covers only the open line that the case before left (up to seven records) and
+  // the read and AW of the last lines.
+  localparam int W_SLACK = 16;
+
+  // A stall of 2 STAGING_LINES + 6 cycles at four records a cycle fills staging and stops 26 cycles short
+  // of STALL_CYCLES. W_RATE_STALL is six cycles longer. The second stall at three records a cycle starts
+  // 100 cycles after the plan's drain of the first backlog, which takes 4 W_RATE_STALL cycles.
+  localparam int W_LOCK_STALL = 2 * STAGING_LINES + 6;
+  localparam int W_RATE_STALL = 2 * STAGING_LINES + 12;
+  localparam int W_SECOND_GAP = 4 * W_RATE_STALL + 100;
+
+  longint w_issued [$];
+  int     w_early = 0;
+  longint w_beats = 0;
+  bit     w_open = 1'b0;
+  longint w_open_cycle = 0;
+  longint w_window_cycles = 0;
+  longint w_window_beats = 0;
+  longint w_gaps = 0;
+  longint w_reread_gaps = 0;
+  longint w_drained = -1;
+  longint w_drained_beats = 0;
+
+  always @(negedge clk) begin
+    bit beat;
+    bit waiting;
+    if (!rst_n) begin
+      w_issued.delete();
+      w_early = 0;
+    end
+    else begin
+      beat = axi_wvalid === 1'b1 && axi_wready === 1'b1;
+      waiting = w_issued.size() != 0 && cycle - w_issued[0] >= W_LEAD;
+      if (beat)
+        w_beats++;
+      if (w_open) begin
+        w_window_cycles++;
+        w_window_beats += beat;
+        if (w_drained < 0 && waiting && axi_wready === 1'b1 && !beat) begin
+          if (cycle - w_open_cycle < W_REREAD)
+            w_reread_gaps++;
+          else
+            w_gaps++;
+        end
+        if (w_drained < 0 && !waiting) begin
+          w_drained = cycle;
+          w_drained_beats = w_window_beats;
+        end
+      end
+      if (beat && axi_wlast === 1'b1) begin
+        if (w_issued.size() != 0)
+          void'(w_issued.pop_front());
+        else
+          w_early++;
+      end
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+        if (w_early != 0)
+          w_early--;
+        else
+          w_issued.push_back(cycle);
+      end
+    end
+  end
+
+  function automatic void w_window(bit open);
+    w_open = open;
+    w_open_cycle = cycle;
+    w_window_cycles = 0;
+    w_window_beats = 0;
+    w_gaps = 0;
+    w_reread_gaps = 0;
+    w_drained = -1;
+    w_drained_beats = 0;
+  endfunction
+
+  // W held low from the next cycle on, for length cycles
+  task automatic w_hold(int length);
+    @(negedge clk);
+    wready_mode = 1;
+    repeat (length) @(posedge clk);
+  endtask
+
+  // W ready again, and the channels from keep on idle from the same cycle
+  task automatic w_resume(int keep, int phase, longint beats_before, output longint backlog);
+    @(negedge clk);
+    wready_mode = 0;
+    for (int ch = keep; ch < 4; ch++)
+      gen_mode[ch] = G_IDLE;
+    @(posedge clk);
+    #0.1;
+    w_window(1'b1);
+    backlog = phase_offered[phase] - 4 * (w_beats - beats_before);
+  endtask
+
+  // until the window drains, or twice the plan's time for the backlog at rate records a cycle
+  task automatic w_drain_wait(longint from, longint backlog, int rate, output longint drain);
+    longint limit;
+    limit = backlog / (4 - rate) + W_SLACK;
+    while (w_drained < 0 && cycle - from < 2 * limit + 100)
+      @(posedge clk);
+    drain = w_drained < 0 ? -1 : w_drained - from;
+  endtask
+
+  function automatic void w_drain_check(longint drain, longint backlog, int rate, string what);
+    longint limit;
+    limit = backlog / (4 - rate) + W_SLACK;
+    if (drain < 0)
+      fail($sformatf("%s: a backlog of %0d records at %0d records a cycle did not drain in %0d cycles", what,
+                     backlog, rate, 2 * limit + 100));
+    else if (drain > limit)
+      fail($sformatf("%s: a backlog of %0d records at %0d records a cycle drained in %0d cycles, the plan gives %0d and the bench allows %0d more",
+                     what, backlog, rate, drain, backlog / (4 - rate), W_SLACK));
+  endfunction
+
+  function automatic void w_gap_check(string what);
+    if (w_gaps != 0)
+      fail($sformatf("%s: %0d cycles with axi_wready 1 and no W beat while an issued line waited", what, w_gaps));
+    if (w_reread_gaps > 1)
+      fail($sformatf("%s: %0d cycles with no W beat in the first %0d cycles after the stall, one re-read allowed",
+                     what, w_reread_gaps, W_REREAD));
+  endfunction
+
+  // W stopped, then the rest of the backlog sent with no new records
+  task automatic w_finish(string what);
+    longint drain;
+    @(negedge clk);
+    traffic_stop();
+    w_drained = -1;
+    w_drain_wait(cycle, 4 * STALL_RECORDS, 0, drain);
+    if (drain < 0)
+      fail($sformatf("%s: issued lines still wait %0d cycles after the snoops stopped", what,
+                     2 * STALL_RECORDS + 2 * W_SLACK + 100));
+    w_window(1'b0);
+    cycles(100);
+  endtask
+
+  // Case A: new pages on every channel into the full cache make four records a cycle from cycle 0, and W
+  // is held from cycle 1 to cycle length. The backlog stays while that rate lasts, so W must carry a
+  // beat in every cycle. When the snoops stop it drains at four records a cycle.
+  task automatic w_full_rate(int length, output longint dropped);
+    int phase;
+    longint lost_before;
+    longint lost;
+    longint beats_before;
+    longint backlog;
+    longint stop_cycle;
+    longint drain;
+    string what;
+    what = $sformatf("stall of %0d cycles at four records a cycle", length);
+    phase = new_phase(CL_EXACT);
+    cur_phase = phase;
+    read_lost(lost_before);
+    beats_before = w_beats;
+    @(negedge clk);
+    traffic(G_NEWPAGE);
+    w_hold(length);
+    w_resume(4, phase, beats_before, backlog);
+    cycles(W_RATE_CYCLES);
+    note($sformatf("%s: backlog %0d records at the end of the stall, %0d W beats in the %0d cycles after it", what,
+                   backlog, w_window_beats, w_window_cycles));
+    $display("FIGURE w_beats_per_cycle_stall_%0d %0.3f", length, real'(w_window_beats) / real'(w_window_cycles));
+    if (w_window_beats + w_reread_gaps != w_window_cycles || w_reread_gaps > 1)
+      fail($sformatf("%s: %0d W beats in the %0d cycles after the stall, one a cycle expected after one re-read",
+                     what, w_window_beats, w_window_cycles));
+
+    @(negedge clk);
+    traffic_stop();
+    stop_cycle = cycle;
+    backlog = phase_offered[phase] - 4 * (w_beats - beats_before);
+    w_drained = -1;
+    w_drain_wait(stop_cycle, backlog, 0, drain);
+    $display("FIGURE w_gaps_stall_%0d %0d", length, w_gaps);
+    $display("FIGURE w_drain_cycles_stall_%0d %0d", length, drain);
+    w_gap_check(what);
+    w_drain_check(drain, backlog, 0, $sformatf("%s, snoops stopped", what));
+    w_finish(what);
+
+    read_lost(lost);
+    dropped = lost - lost_before;
+    $display("FIGURE w_dropped_stall_%0d %0d", length, dropped);
+    if (dropped != 0)
+      fail($sformatf("%s: %0d writes dropped, inside the %0d cycles that the plan absorbs", what, dropped,
+                     STALL_CYCLES));
+  endtask
+
+  // Case B: as case A with a stall of W_RATE_STALL cycles, after which channels 0 and 1 go on and 2 and 3
+  // fall idle. The backlog must drain at two records a cycle.
+  task automatic w_two_rate(output longint dropped);
+    int phase;
+    longint lost_before;
+    longint lost;
+    longint beats_before;
+    longint backlog;
+    longint drain;
+    real rate;
+    string what;
+    what = $sformatf("stall of %0d cycles, then two records a cycle", W_RATE_STALL);
+    phase = new_phase(CL_EXACT);
+    cur_phase = phase;
+    read_lost(lost_before);
+    beats_before = w_beats;
+    @(negedge clk);
+    traffic(G_NEWPAGE);
+    w_hold(W_RATE_STALL);
+    w_resume(2, phase, beats_before, backlog);
+    w_drain_wait(w_open_cycle, backlog, 2, drain);
+    if (drain > 0)
+      rate = real'(w_drained_beats) / real'(drain);
+    else
+      rate = real'(w_window_beats) / real'(w_window_cycles);
+    note($sformatf("%s: backlog %0d records, %0d W beats in %0d cycles, drained after %0d", what, backlog,
+                   w_window_beats, w_window_cycles, drain));
+    $display("FIGURE w_beats_per_cycle_rate_2 %0.3f", rate);
+    $display("FIGURE w_gaps_rate_2 %0d", w_gaps);
+    $display("FIGURE w_drain_cycles_rate_2 %0d", drain);
+    w_gap_check(what);
+    w_drain_check(drain, backlog, 2, what);
+    w_finish(what);
+
+    read_lost(lost);
+    dropped = lost - lost_before;
+    $display("FIGURE w_dropped_rate_2 %0d", dropped);
+    if (dropped != 0)
+      fail($sformatf("%s: %0d writes dropped", what, dropped));
+  endtask
+
+  // Case B at three records a cycle: channel 3 falls idle after the first stall, and a second stall of
+  // W_RATE_STALL cycles follows W_SECOND_GAP cycles after the first. Neither may drop a write.
+  task automatic w_three_rate(output longint dropped);
+    int phase;
+    longint lost_before;
+    longint lost;
+    longint beats_before;
+    longint backlog;
+    longint drain;
+    real rate;
+    string what;
+    what = $sformatf("stall of %0d cycles, then three records a cycle", W_RATE_STALL);
+    phase = new_phase(CL_EXACT);
+    cur_phase = phase;
+    read_lost(lost_before);
+    beats_before = w_beats;
+    @(negedge clk);
+    traffic(G_NEWPAGE);
+    w_hold(W_RATE_STALL);
+    w_resume(3, phase, beats_before, backlog);
+    while (cycle - w_open_cycle < W_SECOND_GAP)
+      @(posedge clk);
+    drain = w_drained < 0 ? -1 : w_drained - w_open_cycle;
+    if (drain > 0)
+      rate = real'(w_drained_beats) / real'(drain);
+    else
+      rate = real'(w_window_beats) / real'(w_window_cycles);
+    note($sformatf("%s: backlog %0d records, %0d W beats in %0d cycles, drained after %0d", what, backlog,
+                   w_window_beats, w_window_cycles, drain));
+    $display("FIGURE w_beats_per_cycle_rate_3 %0.3f", rate);
+    $display("FIGURE w_gaps_rate_3 %0d", w_gaps);
+    $display("FIGURE w_drain_cycles_rate_3 %0d", drain);
+    w_gap_check(what);
+    if (drain < 0)
+      fail($sformatf("%s: a backlog of %0d records did not drain in the %0d cycles before the second stall", what,
+                     backlog, W_SECOND_GAP));
+    else
+      w_drain_check(drain, backlog, 3, what);
+    w_window(1'b0);
+
+    what = $sformatf("second stall of %0d cycles at three records a cycle", W_RATE_STALL);
+    beats_before = w_beats;
+    w_hold(W_RATE_STALL);
+    w_resume(3, phase, beats_before, backlog);
+    w_drain_wait(w_open_cycle, backlog, 3, drain);
+    w_gap_check(what);
+    w_finish(what);
+
+    read_lost(lost);
+    dropped = lost - lost_before;
+    $display("FIGURE w_dropped_rate_3 %0d", dropped);
+    if (dropped != 0)
+      fail($sformatf("stalls of %0d cycles %0d cycles apart at three records a cycle: %0d writes dropped",
+                     W_RATE_STALL, W_SECOND_GAP, dropped));
+  endtask
+
+  // Every set of every slice holds four pages of a new phase, staging is empty and no line is open. A
+  // harvest ends the case before. The first case starts straight from reset.
+  task automatic w_prepare(output int fill);
+    if (next_phase > count_phase)
+      harvest_quiet();
+    fill = new_phase(CL_EXACT);
+    cur_phase = fill;
+    fill_pages = 512;
+    fill_repeat = 1;
+    for (int ch = 0; ch < 4; ch++)
+      gen_base[ch] = 0;
+    traffic(G_FILL, 512);
+    wait_traffic_done(600);
+    cycles(100);
+  endtask
+
+  // The stalls of case A end around the point where staging is full, because the phase in which the
+  // packer's writes meet W's reads depends on the stall's length and on where the open line starts.
+  localparam int W_CASES = 6;
+
+  task automatic test_w_after_stall();
+    int lengths [W_CASES - 2];
+    int fill [W_CASES];
+    longint dropped [W_CASES];
+    longint lost;
+    test_name = "w_after_stall";
+    b_latency = 1;
+    bring_up(4096);
+    lengths = '{W_LOCK_STALL, 2 * STAGING_LINES + 4, 2 * STAGING_LINES + 2, 2 * STAGING_LINES - 28};
+    foreach (lengths[k]) begin
+      w_prepare(fill[k]);
+      w_full_rate(lengths[k], dropped[k]);
+    end
+    w_prepare(fill[W_CASES - 2]);
+    w_two_rate(dropped[W_CASES - 2]);
+    w_prepare(fill[W_CASES - 1]);
+    w_three_rate(dropped[W_CASES - 1]);
+
+    // Pages whose writes were dropped are left to the loss count.
+    harvest_quiet();
+    read_lost(lost);
+    check_losses(lost, count_phase, "W after host stalls");
+    for (int k = 0; k < W_CASES; k++) begin
+      check_pages(fill[k], "W after host stalls");
+      if (dropped[k] == 0)
+        check_pages(fill[k] + 1, "W after host stalls");
+    end
+  endtask
+
+  // HARVEST, THEN ENABLE 0
+  // HPT_CTRL written with first at ring cycle n and with second at ring cycle n + gap, offset idle ring
+  // cycles after the ring is free. The cycles between are idle or carry requests for other stops.
+  task automatic ctrl_two_writes(logic [31:0] first, logic [31:0] second, int gap, bit others, int offset);
+    ring_acquire();
+    repeat (offset) @(negedge ring_clk);
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_write = 1'b1;
+    ring_in_addr = A_CTRL;
+    ring_in_data = first;
+    for (int k = 1; k < gap; k++) begin
+      @(negedge ring_clk);
+      ring_in_valid = others;
+      ring_in_write = others && k % 2 == 1;
+      ring_in_addr = others ? 16'h0200 + 16'(k) : 16'd0;
+      ring_in_data = others ? rnd() : 32'd0;
+    end
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_write = 1'b1;
+    ring_in_addr = A_CTRL;
+    ring_in_data = second;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_write = 1'b0;
+    ring_in_addr = 16'd0;
+    ring_in_data = 32'd0;
+    repeat (3) @(posedge ring_clk);
+    ring_release();
+    shadow_write(A_CTRL, first);
+    shadow_write(A_CTRL, second);
+    reg_writes[0] += 2;
+    harvest_writes += first[1] + second[1];
+  endtask
+
+  // Tracking runs, no harvest runs and the snoops are idle. The harvest must start, run to harvest_done,
+  // and tracking must then stop.
+  task automatic harvest_then_disable(int gap, bit others, int offset, output bit started);
+    logic [31:0] status;
+    logic [31:0] epoch;
+    realtime start;
+    int expected;
+    bit busy_seen;
+    bit done;
+    longint finish;
+    string what;
+    what = $sformatf("HPT_CTRL 0x3 at ring cycle n and 0x0 at n + %0d, offset %0d", gap, offset);
+
+    // joined without ?:, under which Verilator pads the shorter string literal
+    if (others)
+      what = {what, ", requests for other stops between"};
+    expected = (bench_epoch + 1) % 16;
+    started = 1'b0;
+    busy_seen = 1'b0;
+    epoch_may_step = 1'b1;
+    forget_closing(expected);
+    ctrl_two_writes(C_ENABLE | C_HARVEST, 32'd0, gap, others, offset);
+    start = $realtime;
+    forever begin
+      reg_read(A_EPOCH, epoch);
+      read_status(status);
+      if (epoch == expected) begin
+        started = 1'b1;
+        busy_seen = status[S_BUSY];
+        break;
+      end
+      if (status[S_REFUSED] || $realtime - start > 2000)
+        break;
+    end
+    epoch_may_step = 1'b0;
+    if (!started && status[S_REFUSED])
+      fail($sformatf("%s: harvest refused (epoch %0d, status %03h)", what, epoch, status));
+    else if (!started)
+      fail($sformatf("%s: harvest not started in 2 us (epoch %0d, status %03h)", what, epoch, status));
+    else begin
+      epoch_accepted(expected);
+      start = $realtime;
+      while (!busy_seen && $realtime - start < 2000) begin
+        read_status(status);
+        if (status[S_BUSY])
+          busy_seen = 1'b1;
+        else if (status[S_DONE] || status[S_HERROR])
+          break;
+      end
+      if (!busy_seen)
+        fail($sformatf("%s: epoch %0d shown, but harvest_busy never read 1 (status %03h)", what, expected, status));
+      harvest_wait(20000, done, finish);
+    end
+    wait_status(S_READY, 1'b0, 2000, $sformatf("%s: tracking stop", what));
+    if (started)
+      note($sformatf("%s: harvest started", what));
+  endtask
+
+  // Every gap is tried at four offsets, because the writes reach the clk side in transfers that run all
+  // the time, and whether two writes share a transfer depends on their phase. The test follows
+  // test_harvest_hot on its bring-up, whose last harvest has ended with the snoops idle.
+  task automatic test_harvest_then_disable();
+    int tried;
+    int refused;
+    bit started;
+    test_name = "harvest_then_disable";
+    cur_phase = new_phase(CL_EXACT);
+    traffic_stop();
+    wait_ready();
+    tried = 0;
+    refused = 0;
+    for (int others = 0; others < 2; others++)
+      for (int gap = others ? 2 : 1; gap <= 12; gap++)
+        for (int offset = 0; offset < 4; offset++) begin
+          harvest_then_disable(gap, others, offset, started);
+          tried++;
+          refused += !started;
+          reg_write(A_CTRL, C_ENABLE);
+          wait_ready();
+        end
+    note($sformatf("%0d of %0d harvests written before enable 0 were refused", refused, tried));
+    $display("FIGURE harvest_then_disable_refused %0d", refused);
+  endtask
+
   // RUN
   initial begin
     for (int phase = 0; phase < 32; phase++) begin
@@ -4211,6 +4822,8 @@
     wait (test_chosen);
     if (test_name == "harvest_hot") begin
       test_harvest_hot();
+      if ($test$plusargs("harvest_then_disable"))
+        test_harvest_then_disable();
       end_run();
     end
   end
@@ -4227,6 +4840,10 @@
     wait (test_chosen);
     if (test_name == "stall") begin
       test_stall();
+      if ($test$plusargs("w_after_stall")) begin
+        restart();
+        test_w_after_stall();
+      end
       end_run();
     end
   end
