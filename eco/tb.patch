--- a/tb/mob_ref_model.sv
+++ b/tb/mob_ref_model.sv
@@ -4,7 +4,7 @@
   localparam int LQ = 256;                     // load-queue indices
   localparam int RING = 16;                    // cycles of transfers kept in flight
   localparam int HISTORY = 1024;               // cycles of counter values kept for APB reads
-  localparam int COUNTERS = 8;
+  localparam int COUNTERS = 9;
 
   // A replay request or result with no fixed latency must still come within
   // this many cycles, so that a hang fails at the port instead of the watchdog.
@@ -19,6 +19,7 @@
   localparam int CNT_SQUASH = 5;
   localparam int CNT_PARITY = 6;
   localparam int CNT_FLUSH = 7;
+  localparam int CNT_FULL = 8;
 
   // PORT BUNDLES
   typedef struct packed {
@@ -345,6 +346,12 @@
       end
     endfunction
 
+    // Sets a counter after a CTRL write whose cycle the bench could not place.
+    function void set_counter(int counter, bit [31:0] value);
+      count_early[counter] = value;
+      count_late[counter] = value;
+    endfunction
+
     // A counter read is right when its value was held in some cycle of the access.
     function bit counter_read_ok(int counter, bit [31:0] value, longint first, longint last);
       for (longint c = first - 2; c <= last + 2; c++) begin
@@ -793,11 +800,20 @@
               refusals_flushed++;
             else if (rec_disabled[s4])
               refusals_disabled++;
-            else
+            else begin
               refusals_full++;
+              count_event(CNT_FULL, 0);
+            end
           end
         end
 
+      // INVALIDATION AND FLUSH CYCLE 1: COUNTS
+      // Both count in the cycle after they are taken, by COUNT_EN of that cycle.
+      if (inv_valid[s1])
+        count_event(CNT_INV, 0);
+      if (flush_valid[s1])
+        count_event(CNT_FLUSH, 0);
+
       // FLUSH CYCLE 1
       if (flush_valid[s1])
         for (int i = 0; i < LQ; i++)
@@ -897,7 +913,6 @@
       if (in.l2_valid) begin
         inv_valid[s0] = 1;
         inv_line[s0] = in.l2_line;
-        count_event(CNT_INV, 0);
       end
       if (in.flush_valid) begin
         if (in.flush_count == 0 || in.flush_count > 256)
@@ -905,7 +920,6 @@
         flush_valid[s0] = 1;
         flush_first[s0] = in.flush_index;
         flush_count[s0] = in.flush_count;
-        count_event(CNT_FLUSH, 0);
       end
       if (in.ret_valid && ret_ready_now) begin
         if (in.ret_count == 0 || in.ret_count > SLOTS)
--- a/tb/sendai_mob_tb.sv
+++ b/tb/sendai_mob_tb.sv
@@ -164,6 +164,8 @@
   bit          apb_checks_on;
   bit          apb_owned;
   bit          ctrl_uncertain;
+  bit          counters_unsynced;             // counter readings not checked
+  longint      apb_done_cycle;                // clk cycle in which the last access completed
   bit [2:0]    ctrl_option;
   int          apb_accesses;
   int          apb_errors_seen;
@@ -671,7 +673,7 @@
     int relation;
     word_address = address & 12'hFFC;
     is_ctrl = word_address == 12'h000;
-    is_counter = word_address >= 12'h010 && word_address <= 12'h02C;
+    is_counter = word_address >= 12'h010 && word_address <= 12'h030;
     counter = (int'(word_address) - 16) / 4;
     relation = reset_relation(start, finish);
     if (!write && error && rdata != 0)
@@ -709,6 +711,8 @@
       end
       return;
     end
+    if (counters_unsynced)
+      return;
     repeat (3)
       @(posedge clk);
     if (!model.counter_read_ok(counter, rdata, first, last) && !(relation != 0 && rdata == 0))
@@ -781,6 +785,7 @@
     end
     finish = $realtime + pclk_drive;
     last = cycle;
+    apb_done_cycle = last;
     if (resume_traffic)
       core.quiet = 0;
     @(posedge pclk);
@@ -1922,6 +1927,451 @@
     read_counters();
   endtask
 
+  // CNT_FULL: REFUSALS FOR A FULL SET ALONE
+  // Each step reads every counter with the ports quiet and checks its change
+  // against the step's own count, beside the model's check of each reading.
+  // Sets 4 of banks 1 to 3 stay full, and sets 6 and 7 of bank 4 keep only
+  // way 0 free, so that two records for them in one cycle meet reason 4.
+  // Refused loads are flushed after each step, so no replay follows.
+  bit [31:0]  counter_values [COUNTERS];
+  int         counter_steps [COUNTERS];
+  localparam int WINDOW = 256;              // cycles of counts kept for the CTRL write
+  bit         burst_on;
+  int         burst_serial;
+  longint     burst_first;
+  string      counter_names [COUNTERS] = '{"CNT_ACCEPT", "CNT_REFUSE", "CNT_INV", "CNT_MARK", "CNT_REPLAY",
+                                           "CNT_SQUASH", "CNT_PARITY", "CNT_FLUSH", "CNT_FULL"};
+
+  task automatic read_counter_values();
+    for (int k = 0; k < COUNTERS; k++) begin
+      bit [31:0] rdata;
+      bit error, abandoned;
+      apb_transfer(0, 12'h010 + 12'(4 * k), 32'h0, 4'h0, rdata, error, abandoned, 0);
+      if (error || abandoned)
+        bench_error($sformatf("%s read completes with PSLVERR or is abandoned", counter_names[k]));
+      counter_values[k] = rdata;
+    end
+  endtask
+
+  task automatic check_counter_steps(string what);
+    bit [31:0] previous [COUNTERS];
+    wait_idle(400);
+    wait_cycles(6);
+    previous = counter_values;
+    read_counter_values();
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (counter_values[k] - previous[k] != 32'(counter_steps[k]))
+        bench_error($sformatf("%s: %s went from %0d to %0d, expected a step of %0d", what, counter_names[k],
+                              previous[k], counter_values[k], counter_steps[k]));
+      counter_steps[k] = 0;
+    end
+    @(cycle_start);
+  endtask
+
+  function automatic void expect_step(int accept, int refuse, int full, int flush, int invalidation);
+    counter_steps[CNT_ACCEPT] += accept;
+    counter_steps[CNT_REFUSE] += refuse;
+    counter_steps[CNT_FULL] += full;
+    counter_steps[CNT_FLUSH] += flush;
+    counter_steps[CNT_INV] += invalidation;
+  endfunction
+
+  // Records of one force go in one cycle when they fit its three pipes.
+  function automatic void check_one_cycle(longint loads [$], string what);
+    foreach (loads[k])
+      if (core.record_cycle[core.index_of(loads[k])] != core.record_cycle[core.index_of(loads[0])])
+        bench_error($sformatf("bench: the records of %s are not in one cycle", what));
+  endfunction
+
+  function automatic bit [LINE_W-1:0] burst_line(int bank, int set);
+    burst_serial++;
+    return make_line(bank, set, tag_for(2000 + burst_serial));
+  endfunction
+
+  // One record a cycle for the full set of bank 1, with a missing line
+  // invalidated beside it where asked, until told to stop or rst_n falls.
+  task automatic refusal_burst(bit with_invalidations);
+    longint load;
+    burst_first = core.tail;
+    while (burst_on && rst_n) begin
+      load = core.alloc_line(1, burst_line(1, 4));
+      core.force_record(load);
+      if (with_invalidations)
+        core.force_inv(burst_line(6, 20));
+      @(cycle_start);
+    end
+  endtask
+
+  task automatic flush_from(longint load);
+    core.force_flush(load);
+    wait_cycles(4);
+  endtask
+
+  task automatic test_cnt_full();
+    longint loads [$];
+    longint fills [$];
+    longint first, filler;
+    int guard;
+    bit [31:0] rdata;
+    bit [31:0] full_before;
+    bit [31:0] window_low [WINDOW][COUNTERS];
+    bit [31:0] window_high [WINDOW][COUNTERS];
+    bit error, abandoned;
+    int burst_count;
+    longint window_first, window_last, stop;
+    longint held_first [COUNTERS];
+    longint held_last [COUNTERS];
+    int burst_counters [3] = '{CNT_REFUSE, CNT_FULL, CNT_INV};
+    traffic_off();
+    l1d.match_pct = 100;
+    counters_unsynced = 0;
+    burst_serial = 0;
+    foreach (counter_steps[k])
+      counter_steps[k] = 0;
+    ctrl_write(3'b111);
+    wait_idle(400);
+    read_counter_values();
+    @(cycle_start);
+
+    // FULL SETS
+    for (int b = 1; b <= 3; b++)
+      for (int k = 0; k < WAYS; k++)
+        core.force_record(core.alloc_line(1, make_line(b, 4, tag_for(500 + 10 * b + k))));
+    guard = 0;
+    while (still_waiting(core.forced_records.size() != 0, guard, 300, "records"))
+      @(cycle_start);
+    expect_step(3 * WAYS, 0, 0, 0, 0);
+    check_counter_steps("full sets");
+
+    // ONLY WAY 0 FREE IN SETS 6 AND 7 OF BANK 4
+    // The way-0 loads are the youngest and record first, so one flush frees way 0 alone.
+    for (int set = 6; set <= 7; set++)
+      for (int k = 1; k < WAYS; k++)
+        fills.push_back(core.alloc_line(1, make_line(4, set, tag_for(540 + 10 * set + k))));
+    filler = core.alloc_line(1, make_line(4, 6, tag_for(600)));
+    void'(core.alloc_line(1, make_line(4, 7, tag_for(601))));
+    loads.push_back(filler);
+    for (int k = 0; k < WAYS - 1; k++)
+      loads.push_back(fills[k]);
+    loads.push_back(filler + 1);
+    for (int k = WAYS - 1; k < fills.size(); k++)
+      loads.push_back(fills[k]);
+    record_one_by_one(loads);
+    wait_cycles(8);
+    flush_from(filler);
+    expect_step(2 * WAYS, 0, 0, 1, 0);
+    check_counter_steps("sets 6 and 7 of bank 4");
+
+    // REASON 3, THREE IN ONE CYCLE, TWICE
+    loads.delete();
+    first = core.alloc_line(1, make_line(1, 4, tag_for(700)));
+    void'(core.alloc_line(1, make_line(2, 4, tag_for(701))));
+    void'(core.alloc_line(1, make_line(3, 4, tag_for(702))));
+    for (int k = 0; k < 3; k++) begin
+      loads.push_back(first + k);
+      core.force_record(first + k);
+    end
+    wait_cycles(1);
+    for (int k = 3; k < 6; k++) begin
+      loads.push_back(core.alloc_line(1, make_line(1, 4, tag_for(700 + k))));
+      core.force_record(loads[k]);
+    end
+    wait_cycles(8);
+    check_one_cycle(loads[0:2], "three full sets");
+    check_one_cycle(loads[3:5], "three records for one full set");
+    flush_from(first);
+    expect_step(0, 6, 6, 1, 0);
+    check_counter_steps("three full-set refusals a cycle");
+
+    // REASON 4, AND REASONS 3 AND 4 BESIDE A PLACEMENT
+    first = core.alloc_line(1, make_line(4, 6, tag_for(710)));
+    void'(core.alloc_line(1, make_line(4, 7, tag_for(711))));
+    core.force_record(first);
+    core.force_record(first + 1);
+    wait_cycles(8);
+    flush_from(first);
+    expect_step(1, 1, 1, 1, 0);
+    check_counter_steps("reason 4");
+    loads.delete();
+    first = core.alloc_line(1, make_line(4, 6, tag_for(712)));
+    void'(core.alloc_line(1, make_line(4, 7, tag_for(713))));
+    void'(core.alloc_line(1, make_line(2, 4, tag_for(714))));
+    for (int k = 0; k < 3; k++) begin
+      loads.push_back(first + k);
+      core.force_record(first + k);
+    end
+    wait_cycles(8);
+    check_one_cycle(loads, "reasons 3 and 4");
+    flush_from(first);
+    expect_step(1, 2, 2, 1, 0);
+    check_counter_steps("reasons 3 and 4 beside a placement");
+
+    // REASON 2 ALONE, WITH 3 AND WITH 4
+    first = core.alloc_line(1, make_line(5, 9, tag_for(720)));
+    core.force_record(first);
+    core.force_flush(first);
+    wait_cycles(8);
+    expect_step(0, 1, 0, 1, 0);
+    check_counter_steps("reason 2");
+
+    // The full-set record on pipe 0 is not flushed, the one on pipe 1 is.
+    first = core.alloc_line(1, make_line(1, 4, tag_for(721)));
+    void'(core.alloc_line(1, make_line(2, 4, tag_for(722))));
+    core.force_record(first);
+    core.force_record(first + 1);
+    core.force_flush(first + 1);
+    wait_cycles(8);
+    flush_from(first);
+    expect_step(0, 2, 1, 2, 0);
+    check_counter_steps("reasons 2 and 3");
+
+    first = core.alloc_line(1, make_line(4, 6, tag_for(723)));
+    void'(core.alloc_line(1, make_line(4, 7, tag_for(724))));
+    core.force_record(first);
+    core.force_record(first + 1);
+    core.force_flush(first + 1);
+    wait_cycles(8);
+    flush_from(first);
+    expect_step(1, 1, 0, 2, 0);
+    check_counter_steps("reasons 2 and 4");
+
+    // TABLE DISABLED: REASON 1 ALONE AND WITH 2, 3 AND 4
+    // With nothing placed, the bank-4 pair cannot meet reason 4.
+    ctrl_write(3'b110);
+    @(cycle_start);
+    first = core.alloc_line(1, make_line(5, 10, tag_for(730)));
+    core.force_record(first);
+    wait_cycles(1);
+    loads.delete();
+    for (int b = 1; b <= 3; b++) begin
+      loads.push_back(core.alloc_line(1, make_line(b, 4, tag_for(730 + b))));
+      core.force_record(loads[b - 1]);
+    end
+    wait_cycles(1);
+    void'(core.alloc_line(1, make_line(4, 6, tag_for(735))));
+    void'(core.alloc_line(1, make_line(4, 7, tag_for(736))));
+    core.force_record(first + 4);
+    core.force_record(first + 5);
+    wait_cycles(8);
+    check_one_cycle(loads, "three full sets with the table disabled");
+    flush_from(first);
+    expect_step(0, 6, 0, 1, 0);
+    check_counter_steps("reason 1, alone and with 3 or 4");
+    first = core.alloc_line(1, make_line(5, 11, tag_for(740)));
+    core.force_record(first);
+    core.force_flush(first);
+    wait_cycles(2);
+    first = core.alloc_line(1, make_line(3, 4, tag_for(741)));
+    core.force_record(first);
+    core.force_flush(first);
+    wait_cycles(8);
+    expect_step(0, 2, 0, 2, 0);
+    check_counter_steps("reasons 1 and 2, and 1, 2 and 3");
+    ctrl_write(3'b111);
+    @(cycle_start);
+
+    // CNT_FULL READ DURING A BURST OF REFUSALS
+    // The burst covers the whole access, so the snapshot falls inside it.
+    full_before = counter_values[CNT_FULL];
+    burst_on = 1;
+    fork
+      refusal_burst(0);
+    join_none
+    wait_cycles(24);
+    apb_transfer(0, 12'h030, 32'h0, 4'h0, rdata, error, abandoned, 0);
+    wait_cycles(24);
+    burst_on = 0;
+    wait_cycles(8);
+    first = burst_first;
+    burst_count = int'(core.tail - first);
+    flush_from(first);
+    expect_step(0, burst_count, burst_count, 1, 0);
+    check_counter_steps("burst");
+    if (error || abandoned || rdata <= full_before || rdata >= counter_values[CNT_FULL])
+      bench_error($sformatf("CNT_FULL reads %0d (PSLVERR %b) during a burst, expected between %0d and %0d", rdata,
+                            error, full_before, counter_values[CNT_FULL]));
+
+    // COUNT_EN WRITTEN TO 0 DURING A BURST
+    // The cycle in which a CTRL write takes effect is free within the access,
+    // so the bench cannot place it. Instead every cycle of the access carries
+    // the reply of a full-set refusal and a taken invalidation. The model
+    // counts each event in its own counting cycle, an invalidation in the
+    // cycle after it is taken, until the access completes. Every counter read
+    // afterwards must then hold the model's count of the one cycle after
+    // which counting stopped. CNT_FULL is read first to find that cycle, and
+    // the model is set to its counts there before it checks all nine reads.
+    burst_on = 1;
+    fork
+      refusal_burst(1);
+    join_none
+    wait_cycles(24);
+    window_first = cycle - 2;
+    apb_transfer(1, 12'h000, 32'h3, 4'hF, rdata, error, abandoned, 0);
+    window_last = apb_done_cycle - 1;
+    if (error || abandoned)
+      bench_error("the CTRL write during the burst completes with PSLVERR or is abandoned");
+    if (window_last - window_first >= WINDOW) begin
+      bench_error("bench: the CTRL write took longer than the kept window");
+      window_last = window_first + WINDOW - 1;
+    end
+    for (longint c = window_first; c <= window_last; c++)
+      for (int k = 0; k < COUNTERS; k++) begin
+        window_low[int'(c - window_first)][k] = model.history_low[int'(c % HISTORY)][k];
+        window_high[int'(c - window_first)][k] = model.history_high[int'(c % HISTORY)][k];
+      end
+    for (longint c = window_first + 1; c <= window_last; c++)
+      foreach (burst_counters[j]) begin
+        int k;
+        int w;
+        k = burst_counters[j];
+        w = int'(c - window_first);
+        if (window_low[w][k] - window_low[w - 1][k] != 1 || window_low[w][k] != window_high[w][k])
+          bench_error($sformatf("bench: %s does not count exactly one event in cycle %0d of the CTRL write",
+                                counter_names[k], c));
+      end
+    wait_cycles(24);
+    burst_on = 0;
+    wait_cycles(8);
+    first = burst_first;
+    wait_idle(400);
+    wait_cycles(6);
+
+    // the last counting cycle with COUNT_EN at 1
+    counters_unsynced = 1;
+    apb_transfer(0, 12'h030, 32'h0, 4'h0, rdata, error, abandoned, 0);
+    counters_unsynced = 0;
+    stop = -1;
+    for (longint c = window_first; c <= window_last; c++)
+      if (!error && !abandoned && rdata == window_low[int'(c - window_first)][CNT_FULL])
+        stop = c;
+    if (stop < 0)
+      bench_error($sformatf("after COUNT_EN fell, CNT_FULL reads %0d (PSLVERR %b), held in no cycle from %0d to %0d",
+                            rdata, error, window_first, window_last));
+    else
+      for (int k = 0; k < COUNTERS; k++)
+        model.set_counter(k, window_low[int'(stop - window_first)][k]);
+    counters_unsynced = stop < 0;
+    read_counter_values();
+    counters_unsynced = 0;
+    // the cycles whose counts each counter holds
+    for (int k = 0; k < COUNTERS; k++) begin
+      held_first[k] = -1;
+      held_last[k] = -1;
+      for (longint c = window_first; c <= window_last; c++)
+        if (counter_values[k] >= window_low[int'(c - window_first)][k] &&
+            counter_values[k] <= window_high[int'(c - window_first)][k]) begin
+          if (held_first[k] < 0)
+            held_first[k] = c;
+          held_last[k] = c;
+        end
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (held_first[k] < 0)
+        bench_error($sformatf("after COUNT_EN fell, %s reads %0d, held in no cycle from %0d to %0d",
+                              counter_names[k], counter_values[k], window_first, window_last));
+      else if (stop >= 0 && (stop < held_first[k] || stop > held_last[k]))
+        bench_error($sformatf("after COUNT_EN fell, %s holds the count of cycles %0d to %0d and CNT_FULL that of cycle %0d: the counters stopped after different counting cycles",
+                              counter_names[k], held_first[k], held_last[k], stop));
+    end
+    if (stop >= 0)
+      $display("NOTE counting stopped after cycle %0d, in a CTRL write from cycle %0d to %0d", stop,
+               window_first + 2, window_last + 1);
+    for (int k = 0; k < COUNTERS; k++)
+      model.set_counter(k, counter_values[k]);
+
+    // counting stopped: more refusals and the flush are not counted
+    loads.delete();
+    for (int b = 1; b <= 3; b++) begin
+      loads.push_back(core.alloc_line(1, make_line(b, 4, tag_for(750 + b))));
+      core.force_record(loads[b - 1]);
+    end
+    wait_cycles(8);
+    check_one_cycle(loads, "three full sets while counting is stopped");
+    flush_from(first);
+    check_counter_steps("counting stopped");
+    ctrl_write(3'b111);
+    check_counter_steps("counting resumed");
+
+    // rst_n ALONE IN A BURST, THEN THE FIRST TRANSFERS
+    // Three records for a full set wait through the reset and go in the
+    // first ready cycle. The reset cleared the table, so they are placed.
+    // The first APB access begins within 40 ns of the release, so it may
+    // complete either way, but never with a count.
+    burst_on = 1;
+    fork
+      refusal_burst(0);
+    join_none
+    wait_cycles(30);
+    fork
+      pulse_rst_n_aligned(45);
+    join_none
+    wait_cycles(20);
+    burst_on = 0;
+    first = core.alloc_line(1, make_line(1, 4, tag_for(760)));
+    void'(core.alloc_line(1, make_line(1, 4, tag_for(761))));
+    void'(core.alloc_line(1, make_line(1, 4, tag_for(762))));
+    for (int k = 0; k < 3; k++)
+      core.force_record(first + k);
+    wait (rst_n);
+    apb_transfer(0, 12'h030, 32'h0, 4'h0, rdata, error, abandoned, 0);
+    if (abandoned || rdata != 0)
+      bench_error($sformatf("CNT_FULL reads %0d in the first access after rst_n, expected 0", rdata));
+    wait_readies(200);
+    predicted_rise = -1;
+    if (core.record_cycle[core.index_of(first)] != rst_release_cycle + rise_delay)
+      bench_error("bench: the records after rst_n are not in the first ready cycle");
+    for (int k = 0; k < COUNTERS; k++)
+      counter_values[k] = 0;
+    expect_step(3, 0, 0, 0, 0);
+    check_counter_steps("rst_n in a burst");
+
+    // a count again for the APB cases
+    loads.delete();
+    for (int k = 0; k < WAYS; k++)
+      core.force_record(core.alloc_line(1, make_line(2, 4, tag_for(770 + k))));
+    wait_cycles(4);
+    first = core.alloc_line(1, make_line(2, 4, tag_for(780)));
+    void'(core.alloc_line(1, make_line(2, 4, tag_for(781))));
+    core.force_record(first);
+    core.force_record(first + 1);
+    wait_cycles(8);
+    flush_from(first);
+    expect_step(WAYS, 2, 2, 1, 0);
+    check_counter_steps("full set after rst_n");
+
+    // presetn ALONE DURING A READ OF CNT_FULL
+    fork
+      apb_read(12'h030);
+    join_none
+    @(posedge pclk);
+    @(posedge pclk);
+    pulse_presetn(60.0);
+    apb_transfer(0, 12'h030, 32'h0, 4'h0, rdata, error, abandoned, 0);
+    if (error || abandoned || rdata != counter_values[CNT_FULL])
+      bench_error($sformatf("CNT_FULL reads %0d (PSLVERR %b) after presetn, expected %0d", rdata, error,
+                            counter_values[CNT_FULL]));
+    check_counter_steps("presetn in a read of CNT_FULL");
+
+    // WRITES TO CNT_FULL, AND THE UNMAPPED WORDS ABOVE IT
+    apb_write(12'h030, 32'hFFFF_FFFF, 4'hF);
+    apb_write(12'h030, 32'h0, 4'hF);
+    apb_write(12'h031, 32'h0000_0001, 4'h1);
+    apb_read(12'h034);
+    apb_write(12'h034, 32'hFFFF_FFFF, 4'hF);
+    apb_read(12'h038);
+    apb_read(12'h03C);
+    apb_read(12'h040);
+    check_counter_steps("writes to CNT_FULL");
+
+    // WRAP AT 2^32
+    // Three refusals a cycle reach it after 1.4e9 cycles and no port loads
+    // a counter, so no run of this bench reaches the wrap.
+    $display("NOTE CNT_FULL wrap at 2^32 not reached, not checked");
+
+    retire_all();
+    read_counters();
+  endtask
+
   // EACH RESET ALONE IN MID-TRAFFIC, AND TRANSFERS IN THE FIRST READY CYCLE
   task automatic test_reset();
     traffic_mixed();
@@ -2690,6 +3140,9 @@
     apb_checks_on = 0;
     apb_owned = 0;
     ctrl_uncertain = 0;
+    counters_unsynced = 0;
+    apb_done_cycle = 0;
+    burst_on = 0;
     ctrl_option = '0;
     apb_accesses = 0;
     apb_errors_seen = 0;
@@ -2755,24 +3208,38 @@
     join_none
 
     initial_reset();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "refusal": test_refusal();
-      "ordering": test_ordering();
-      "replay": begin
-        test_replay();
-        test_l1d_reset();
-      end
-      "parity": test_parity();
-      "parity_traffic": test_parity_traffic();
-      "apb": test_apb();
-      "reset": test_reset();
-      "reset_minimum": test_reset_minimum();
-      "cases": test_cases();
-      "sweep": test_sweep();
-      default: bench_error($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A run may name several tests, separated by commas, which run in turn.
+    begin
+      string tests [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          tests.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (tests[t])
+        case (tests[t])
+          "workload": test_workload();
+          "random": test_random();
+          "refusal": test_refusal();
+          "ordering": test_ordering();
+          "replay": begin
+            test_replay();
+            test_l1d_reset();
+          end
+          "parity": test_parity();
+          "parity_traffic": test_parity_traffic();
+          "apb": test_apb();
+          "reset": test_reset();
+          "reset_minimum": test_reset_minimum();
+          "cases": test_cases();
+          "sweep": test_sweep();
+          "cnt_full": test_cnt_full();
+          default: bench_error($sformatf("unknown test %s", tests[t]));
+        endcase
+    end
     wait_cycles(10);
     finish_run();
   end
