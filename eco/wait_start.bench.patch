--- a/tb/hpt_tb.sv
+++ b/tb/hpt_tb.sv
@@ -4881,6 +4881,372 @@
     $display("FIGURE harvest_then_disable_refused %0d", refused);
   endtask
 
+  // BIST START AS THE MODE FALLS
+  // The host ring takes FALL_RING - 1 lines, which the writer issues while W is stalled. New pages then
+  // fill staging behind them, BIST mode rises and a start waits for the writer. W opens at edge R, so the
+  // six beats of the issued lines are taken at edges R to R + 5, and bist_mode falls half a cycle before
+  // edge R + 5 + step. Step 0 makes the last beat's edge the first that samples the mode low. The way RAMs
+  // are invalidated when the mode falls, so the records expected are those of the pages evicted.
+  localparam int FALL_REACH = 3;          // steps from -3 to +3
+  localparam int FALL_TRIALS = 6;
+  localparam int FALL_RING = 4;
+  localparam int FALL_LEAD = 30;          // cycles from the mode's rise to the start, and on to W ready
+  localparam int FALL_LENGTH_MIN = 40;
+  localparam int FALL_LENGTH_MAX = 80;
+  localparam int FALL_RATE_MIN = 40;      // percent of cycles with a snoop, per port
+
+  // cache model
+  bit          fall_model_on = 1'b0;
+  int          fall_epoch = 0;
+  bit          fall_valid [4][128][4];
+  logic [63:0] fall_entry [4][128][4];    // the record that the entry makes
+  logic [63:0] fall_expected [4][$];
+  logic [63:0] fall_got [4][$];
+
+  // edges of the case, as cycle reads at the edge
+  bit          fall_watch = 1'b0;
+  longint      fall_last_snoop = -1;
+  longint      fall_mode_edge = -1;
+  longint      fall_low_edge = -1;
+  longint      fall_ready_edge = -1;
+  longint      fall_first_beat = -1;
+  longint      fall_last_beat = -1;
+  int          fall_beats = 0;
+  int          fall_aws = 0;
+  int          fall_aws_at_ready = -1;
+  int          fall_unknown_beats = 0;
+
+  function automatic void fall_model_clear();
+    for (int n = 0; n < 4; n++) begin
+      fall_expected[n].delete();
+      for (int s = 0; s < 128; s++)
+        for (int w = 0; w < 4; w++)
+          fall_valid[n][s][w] = 1'b0;
+    end
+  endfunction
+
+  // The victim is the first empty way, else the first of an older epoch, else the first with the lowest
+  // count, as in the reference model. Every page of the case is written once.
+  function automatic void fall_model_write(int slice, logic [31:0] addr);
+    logic [25:0] page;
+    int set_index;
+    int way;
+    page = addr[31:6];
+    set_index = set_of(page);
+    for (int w = 0; w < 4; w++)
+      if (fall_valid[slice][set_index][w] && fall_entry[slice][set_index][w][63:38] == page)
+        fail($sformatf("page %07h written twice in the BIST start case, whose pages are written once", page));
+    way = -1;
+    for (int w = 0; w < 4; w++)
+      if (way < 0 && !fall_valid[slice][set_index][w])
+        way = w;
+    for (int w = 0; w < 4; w++)
+      if (way < 0 && fall_entry[slice][set_index][w][3:0] != 4'(fall_epoch))
+        way = w;
+    if (way < 0) begin
+      way = 0;
+      for (int w = 1; w < 4; w++)
+        if (fall_entry[slice][set_index][w][37:20] < fall_entry[slice][set_index][way][37:20])
+          way = w;
+    end
+    if (fall_valid[slice][set_index][way])
+      fall_expected[slice].push_back(fall_entry[slice][set_index][way]);
+    fall_valid[slice][set_index][way] = 1'b1;
+    fall_entry[slice][set_index][way] = {page, 18'd1, 16'd1 << addr[5:2], 4'(fall_epoch)};
+  endfunction
+
+  always @(posedge clk) begin
+    if (fall_model_on)
+      for (int ch = 0; ch < 4; ch++)
+        if (snoop_valid[ch] === 1'b1) begin
+          fall_model_write(ch, snoop_addr[ch]);
+          fall_last_snoop = cycle;
+        end
+    if (fall_watch) begin
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
+        fall_aws++;
+      if (fall_ready_edge < 0 && axi_wready === 1'b1) begin
+        fall_ready_edge = cycle;
+        fall_aws_at_ready = fall_aws;
+      end
+      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+        if ($isunknown(axi_wdata))
+          fall_unknown_beats++;
+        if (fall_beats == 0)
+          fall_first_beat = cycle;
+        fall_beats++;
+        if (fall_beats == 2 * (FALL_RING - 1))
+          fall_last_beat = cycle;
+      end
+      if (fall_mode_edge >= 0 && fall_low_edge < 0 && bist_mode === 1'b0)
+        fall_low_edge = cycle;
+      if (fall_mode_edge < 0 && bist_mode === 1'b1)
+        fall_mode_edge = cycle;
+    end
+  end
+
+  // Each slice's records must reach the host in the model's order, with at most one run of them missing,
+  // since the discarded lines hold a run of the packer's stream.
+  function automatic void fall_compare(string what, output longint made, output longint arrived,
+                                       output longint missing);
+    made = 0;
+    arrived = 0;
+    missing = 0;
+    for (int n = 0; n < 4; n++) begin
+      int i;
+      int j;
+      int k;
+      int gaps;
+      bit bad;
+      i = 0;
+      j = 0;
+      gaps = 0;
+      bad = 1'b0;
+      made += fall_expected[n].size();
+      arrived += fall_got[n].size();
+      while (j < fall_got[n].size() && !bad) begin
+        if (i < fall_expected[n].size() && fall_got[n][j] == fall_expected[n][i]) begin
+          i++;
+          j++;
+        end
+        else begin
+          k = i;
+          while (k < fall_expected[n].size() && fall_expected[n][k] != fall_got[n][j])
+            k++;
+          if (k == fall_expected[n].size()) begin
+            fail($sformatf("%s: record %0d of slice %0d at the host, %016h, is none of the model's records from its place on",
+                           what, j, n, fall_got[n][j]));
+            bad = 1'b1;
+          end
+          else if (gaps != 0) begin
+            fail($sformatf("%s: slice %0d misses records in two places, the second before %016h", what, n,
+                           fall_got[n][j]));
+            bad = 1'b1;
+          end
+          else begin
+            gaps++;
+            i = k;
+          end
+        end
+      end
+      if (!bad && gaps != 0 && i < fall_expected[n].size())
+        fail($sformatf("%s: slice %0d misses records in two places, the second at its end", what, n));
+
+      // records not matched in order
+      missing += fall_expected[n].size() - j;
+    end
+  endfunction
+
+  // One trial: the lines missing at the host must be whole lines that REC_LOST_LINES counts, eight records
+  // each, or four to seven for an open line whose first half was stored.
+  task automatic fall_trial(int step, int trial, int fill_phase, int page_phase, output longint made,
+                            output longint arrived, output longint missing, output longint lines,
+                            output bit failed);
+    int errors_before;
+    int length;
+    int last;
+    int rates [4];
+    bit pattern [4][FALL_LENGTH_MAX];
+    int unsigned mark;
+    int unsigned head_value;
+    longint lost_before;
+    longint lost;
+    logic [31:0] value;
+    logic [31:0] lines_before;
+    string what;
+    errors_before = errors;
+    what = $sformatf("BIST start, bist_mode first low at the last beat's edge %s%0d, trial %0d",
+                     step < 0 ? "-" : "+", step < 0 ? -step : step, trial);
+
+    // four pages in every set
+    fall_model_clear();
+    fall_epoch = bench_epoch;
+    cur_phase = fill_phase;
+    fill_pages = 512;
+    fill_repeat = 1;
+    for (int ch = 0; ch < 4; ch++)
+      gen_base[ch] = 512 * (FALL_TRIALS * (step + FALL_REACH) + trial);
+    fall_model_on = 1'b1;
+    traffic(G_FILL, 512);
+    wait_traffic_done(600);
+    cycles(20);
+    for (int n = 0; n < 4; n++)
+      if (fall_expected[n].size() != 0)
+        fail($sformatf("%s: the fill evicted %0d pages of slice %0d, whose sets were empty", what,
+                       fall_expected[n].size(), n));
+
+    // host ring empty and held
+    host_drain();
+    host_pause();
+    reg_read(A_HEAD, value);
+    head_value = value;
+    if (head_value != tail_written)
+      fail($sformatf("%s: REC_HEAD %0d and REC_TAIL %0d before the case, an empty ring expected", what,
+                     head_value, tail_written));
+    read_lost(lost_before);
+    reg_read(A_LOST_LINES, lines_before);
+    lines_open = 1'b1;
+    intake_flush();
+    mark = model_rx.size();
+
+    // new pages at random rates with W stalled
+    fall_last_snoop = -1;
+    fall_mode_edge = -1;
+    fall_low_edge = -1;
+    fall_ready_edge = -1;
+    fall_first_beat = -1;
+    fall_last_beat = -1;
+    fall_beats = 0;
+    fall_aws = 0;
+    fall_aws_at_ready = -1;
+    fall_unknown_beats = 0;
+    length = FALL_LENGTH_MIN + int'(rnd() % (FALL_LENGTH_MAX - FALL_LENGTH_MIN + 1));
+    for (int ch = 0; ch < 4; ch++)
+      rates[ch] = FALL_RATE_MIN + int'(rnd() % (101 - FALL_RATE_MIN));
+    last = -1;
+    for (int k = 0; k < FALL_LENGTH_MAX; k++)
+      for (int ch = 0; ch < 4; ch++) begin
+        pattern[ch][k] = k < length && int'(rnd() % 100) < rates[ch];
+        if (pattern[ch][k])
+          last = k;
+      end
+    cur_phase = page_phase;
+    for (int ch = 0; ch < 4; ch++) begin
+      gen_base[ch] = 128 * (FALL_TRIALS * (step + FALL_REACH) + trial);
+      gen_count[ch] = 0;
+      gen_limit[ch] = 0;
+    end
+    wready_mode = 1;
+    cycles(4);
+    fall_watch = 1'b1;
+    for (int k = 0; k <= last; k++) begin
+      @(negedge clk);
+      for (int ch = 0; ch < 4; ch++)
+        gen_mode[ch] = pattern[ch][k] ? G_NEWPAGE : G_IDLE;
+    end
+    @(negedge clk);
+    traffic_stop();
+
+    // mode, start, W ready and the stepped fall
+    @(negedge clk);
+    bist_mode = 1'b1;
+    aw_block_from = cycle + 8;
+    aw_block_reason = "BIST mode";
+    repeat (FALL_LEAD) @(negedge clk);
+    bist_start = 1'b1;
+    repeat (FALL_LEAD) @(negedge clk);
+    wready_mode = 0;
+    repeat (6 + step) @(negedge clk);
+    bist_mode = 1'b0;
+    aw_block_from = 0;
+
+    // tracking again, then the host and a harvest
+    wait_ready();
+    @(negedge clk);
+    bist_start = 1'b0;
+    host_run = 1'b1;
+    harvest_quiet();
+    read_lost(lost);
+    reg_read(A_LOST_LINES, value);
+    lines = longint'(value) - longint'(lines_before);
+    lines_expected = value;
+    lines_open = 1'b0;
+    intake_flush();
+    fall_watch = 1'b0;
+    fall_model_on = 1'b0;
+
+    // the case as set up
+    if (fall_mode_edge != fall_last_snoop + 1)
+      fail($sformatf("%s: bist_mode first sampled high %0d edges after the last snoop, 1 wanted", what,
+                     fall_mode_edge - fall_last_snoop));
+    if (fall_aws_at_ready != FALL_RING - 1)
+      fail($sformatf("%s: %0d lines issued before W ready, %0d wanted", what, fall_aws_at_ready, FALL_RING - 1));
+    if (fall_first_beat != fall_ready_edge || fall_last_beat != fall_ready_edge + 2 * FALL_RING - 3)
+      fail($sformatf("%s: the issued lines' beats taken at edges R + %0d to R + %0d, R to R + %0d wanted", what,
+                     fall_first_beat - fall_ready_edge, fall_last_beat - fall_ready_edge, 2 * FALL_RING - 3));
+    if (fall_low_edge < 0 || fall_low_edge - fall_last_beat != step)
+      fail($sformatf("%s: bist_mode first sampled low %0d edges after the last beat, %0d wanted", what,
+                     fall_low_edge - fall_last_beat, step));
+    for (int n = 0; n < 4; n++)
+      fall_got[n].delete();
+    for (int k = mark; k < model_rx.size(); k++) begin
+      logic [63:0] record;
+      record = model_rx[k][63:0];
+      if (int'(record[63:59]) == fill_phase || int'(record[63:59]) == page_phase)
+        fall_got[record[58:57]].push_back(record);
+      else
+        fail($sformatf("%s: record %016h at the host belongs to no page of the case", what, record));
+    end
+
+    // records against the model
+    fall_compare(what, made, arrived, missing);
+    if (made <= 8 * FALL_RING)
+      fail($sformatf("%s: %0d records made, so no complete line waited behind the issued ones", what, made));
+    if (fall_unknown_beats != 0)
+      fail($sformatf("%s: %0d W beats with unknown data", what, fall_unknown_beats));
+    if (lost != lost_before)
+      fail($sformatf("%s: LOST_COUNT total moved from %0d to %0d", what, lost_before, lost));
+    if (lines == 0 ? missing != 0 : missing > 8 * lines || missing < 8 * lines - 4)
+      fail($sformatf("%s: %0d of %0d records missing at the host, REC_LOST_LINES moved by %0d, which holds %0d to %0d",
+                     what, missing, made, lines, lines == 0 ? 0 : 8 * lines - 4, 8 * lines));
+    failed = errors != errors_before;
+    note($sformatf("%s: %0d snoop cycles at %0d%%, %0d%%, %0d%% and %0d%%, %0d records made, %0d arrived, %0d missing, REC_LOST_LINES +%0d, %s%s",
+                   what, last + 1, rates[0], rates[1], rates[2], rates[3], made, arrived, missing, lines,
+                   lines == 0 ? "start dropped" : "run started and stopped", failed ? ", FAIL" : ""));
+  endtask
+
+  // Steps -FALL_REACH to +FALL_REACH around the last beat, each with FALL_TRIALS trials at random rates and lengths. The
+  // case follows test_bist_traffic after a restart.
+  task automatic test_bist_mode_fall();
+    int fill_phase;
+    int page_phase;
+    int step;
+    int dropped;
+    int started;
+    int failures;
+    longint made;
+    longint arrived;
+    longint missing;
+    longint lines;
+    longint made_sum;
+    longint arrived_sum;
+    longint missing_sum;
+    longint lines_sum;
+    bit failed;
+    test_name = "bist_mode_fall";
+    fill_phase = new_phase(CL_LOSSY);
+    page_phase = new_phase(CL_LOSSY);
+    b_latency = 2;
+    bring_up(FALL_RING);
+    if (FALL_TRIALS < 1)
+      fail("the BIST start case has no trial");
+    for (int k = 0; k <= 2 * FALL_REACH; k++) begin
+      step = k - FALL_REACH;
+      dropped = 0;
+      started = 0;
+      failures = 0;
+      made_sum = 0;
+      arrived_sum = 0;
+      missing_sum = 0;
+      lines_sum = 0;
+      for (int trial = 0; trial < FALL_TRIALS; trial++) begin
+        fall_trial(step, trial, fill_phase, page_phase, made, arrived, missing, lines, failed);
+        made_sum += made;
+        arrived_sum += arrived;
+        missing_sum += missing;
+        lines_sum += lines;
+        dropped += lines == 0;
+        started += lines != 0;
+        failures += failed;
+      end
+      note($sformatf("BIST start, bist_mode first low at the last beat's edge %s%0d: %0d trials, %0d records made, %0d arrived, %0d missing, REC_LOST_LINES +%0d, start dropped in %0d, run started and stopped in %0d, %0d failed",
+                     step < 0 ? "-" : "+", step < 0 ? -step : step, FALL_TRIALS, made_sum, arrived_sum, missing_sum, lines_sum,
+                     dropped, started, failures));
+      $display("FIGURE bist_mode_fall_failed_trials_%s%0d %0d", step < 0 ? "m" : "p", step < 0 ? -step : step,
+               failures);
+    end
+  endtask
+
   // RUN
   initial begin
     for (int phase = 0; phase < 32; phase++) begin
@@ -4953,6 +5319,8 @@
     wait (test_chosen);
     if (test_name == "bist_traffic") begin
       test_bist_traffic();
+      restart();
+      test_bist_mode_fall();
       end_run();
     end
   end
