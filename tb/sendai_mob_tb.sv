module sendai_mob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mob_pkg::*;
  import mob_ref_model_pkg::*;
  import mob_stimulus_pkg::*;

  // CLOCKS, RESETS AND TEST PINS
  logic                      clk;
  logic                      rst_n;
  logic                      pclk;
  logic                      presetn;
  logic                      test_mode;
  logic                      scan_en;
  logic [SCAN_W-1:0]         scan_in;
  logic [SCAN_W-1:0]         scan_out;

  // RECORD INTAKE
  logic [PIPES-1:0]          ld_valid;
  logic [PIPES*LINE_W-1:0]   ld_line;
  logic [PIPES*INDEX_W-1:0]  ld_index;
  logic                      ld_ready;
  logic [PIPES-1:0]          ld_reply_valid;
  logic [PIPES-1:0]          ld_reply_accept;
  logic [PIPES*INDEX_W-1:0]  ld_reply_index;

  // REPLAY READ PORT
  logic                      l1d_req_valid;
  logic [WORD_ADDR_W-1:0]    l1d_req_addr;
  logic                      l1d_req_ready;
  logic                      l1d_resp_valid;
  logic [DATA_W-1:0]         l1d_resp_data;

  // RETIREMENT AND FLUSH
  logic                      ret_valid;
  logic                      ret_ready;
  logic                      ret_epoch;
  logic [2:0]                ret_count;
  logic [SLOTS*INDEX_W-1:0]  ret_index;
  logic [SLOTS-1:0]          ret_recheck;
  logic [WORD_ADDR_W-1:0]    ret_addr;
  logic [DATA_W-1:0]         ret_data;
  logic                      ret_resp_valid;
  logic                      ret_resp_cancel;
  logic [2:0]                ret_resp_retired;
  logic                      ret_resp_stop;
  logic                      ret_replay_valid;
  logic                      ret_replay_squash;
  logic [INDEX_W-1:0]        ret_replay_index;
  logic                      flush_valid;
  logic [INDEX_W-1:0]        flush_index;
  logic [COUNT_W-1:0]        flush_count;

  // INVALIDATION
  logic                      l2_valid;
  logic [LINE_W-1:0]         l2_line;
  logic                      l2_ready;

  // APB
  logic                      apb_psel;
  logic                      apb_penable;
  logic                      apb_pwrite;
  logic [11:0]               apb_paddr;
  logic [31:0]               apb_pwdata;
  logic [3:0]                apb_pstrb;
  logic [2:0]                apb_pprot;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;

  sendai_mob dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ld_valid          (ld_valid),
    .ld_line           (ld_line),
    .ld_index          (ld_index),
    .ld_ready          (ld_ready),
    .ld_reply_valid    (ld_reply_valid),
    .ld_reply_accept   (ld_reply_accept),
    .ld_reply_index    (ld_reply_index),
    .l1d_req_valid     (l1d_req_valid),
    .l1d_req_addr      (l1d_req_addr),
    .l1d_req_ready     (l1d_req_ready),
    .l1d_resp_valid    (l1d_resp_valid),
    .l1d_resp_data     (l1d_resp_data),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_epoch         (ret_epoch),
    .ret_count         (ret_count),
    .ret_index         (ret_index),
    .ret_recheck       (ret_recheck),
    .ret_addr          (ret_addr),
    .ret_data          (ret_data),
    .ret_resp_valid    (ret_resp_valid),
    .ret_resp_cancel   (ret_resp_cancel),
    .ret_resp_retired  (ret_resp_retired),
    .ret_resp_stop     (ret_resp_stop),
    .ret_replay_valid  (ret_replay_valid),
    .ret_replay_squash (ret_replay_squash),
    .ret_replay_index  (ret_replay_index),
    .flush_valid       (flush_valid),
    .flush_index       (flush_index),
    .flush_count       (flush_count),
    .l2_valid          (l2_valid),
    .l2_line           (l2_line),
    .l2_ready          (l2_ready),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // RUN STATE
  string       test_name;
  int          seed;
  real         clk_period;
  real         pclk_period;
  real         pclk_phase;
  realtime     clk_low;
  realtime     clk_high;
  realtime     drive_delay;
  realtime     sample_delay;
  realtime     pclk_drive;
  realtime     pclk_sample;
  longint      cycle;
  event        cycle_start;
  int          bench_errors;
  bit          trace;
  bit          run_over;
  int          max_cycles;

  mob_ref_model model;
  mob_random    rng;
  mob_random    core_rng;
  mob_random    l1d_rng;
  mob_core      core;
  mob_l1d       l1d;
  mob_scenario  player;
  bit           scenario_mode;
  core_in_t     last_in;
  core_out_t    last_out;

  bit          rst_assert_request;
  bit          rst_release_request;
  longint      rst_release_cycle;
  longint      predicted_rise;
  int          rise_delay;
  realtime     rst_falls [$];
  realtime     rst_rises [$];

  bit          apb_checks_on;
  bit          apb_owned;
  bit          ctrl_uncertain;
  bit [2:0]    ctrl_option;
  int          apb_accesses;
  int          apb_errors_seen;
  int          apb_abandoned;

  // WORKLOAD WINDOW
  longint      window_start;
  longint      window_end;
  int          window_records;
  int          window_invalidations;
  int          window_retired;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + (model == null ? 0 : model.errors) + (player == null ? 0 : player.errors);
  endfunction

  // PORT BUNDLES
  function automatic core_in_t inputs_now();
    core_in_t in;
    in.rst_n = rst_n;
    in.ld_valid = ld_valid;
    in.ld_line = ld_line;
    in.ld_index = ld_index;
    in.l1d_req_ready = l1d_req_ready;
    in.l1d_resp_valid = l1d_resp_valid;
    in.l1d_resp_data = l1d_resp_data;
    in.ret_valid = ret_valid;
    in.ret_epoch = ret_epoch;
    in.ret_count = ret_count;
    in.ret_index = ret_index;
    in.ret_recheck = ret_recheck;
    in.ret_addr = ret_addr;
    in.ret_data = ret_data;
    in.flush_valid = flush_valid;
    in.flush_index = flush_index;
    in.flush_count = flush_count;
    in.l2_valid = l2_valid;
    in.l2_line = l2_line;
    return in;
  endfunction

  function automatic core_out_t outputs_now();
    core_out_t out;
    out.ld_ready = ld_ready;
    out.ld_reply_valid = ld_reply_valid;
    out.ld_reply_accept = ld_reply_accept;
    out.ld_reply_index = ld_reply_index;
    out.l1d_req_valid = l1d_req_valid;
    out.l1d_req_addr = l1d_req_addr;
    out.ret_ready = ret_ready;
    out.ret_resp_valid = ret_resp_valid;
    out.ret_resp_cancel = ret_resp_cancel;
    out.ret_resp_retired = ret_resp_retired;
    out.ret_resp_stop = ret_resp_stop;
    out.ret_replay_valid = ret_replay_valid;
    out.ret_replay_squash = ret_replay_squash;
    out.ret_replay_index = ret_replay_index;
    out.l2_ready = l2_ready;
    return out;
  endfunction

  // CLK CYCLE
  // Inputs change a quarter period after the rising edge and outputs are
  // sampled a quarter period before the next one, so zero-delay netlists
  // see no race.
  task automatic drive_inputs();
    core_in_t offer;
    bit running;
    if (rst_assert_request) begin
      rst_n = 0;
      rst_assert_request = 0;
    end
    if (rst_release_request) begin
      rst_n = 1;
      rst_release_request = 0;
      rst_release_cycle = cycle;
    end
    if (scenario_mode) begin
      logic scenario_rst_n;
      player.build(cycle, outputs_now(), scenario_rst_n, offer, l1d_req_ready, l1d_resp_valid, l1d_resp_data);
      rst_n = scenario_rst_n;
    end else begin
      running = rst_n && (last_out.ld_ready || cycle == predicted_rise);
      offer = core.build(running);
      offer.rst_n = rst_n;
      l1d.build(offer, l1d_req_ready, l1d_resp_valid, l1d_resp_data);
    end
    apply_offer(offer);
  endtask

  task automatic apply_offer(core_in_t offer);
    ld_valid = offer.ld_valid;
    ld_line = offer.ld_line;
    ld_index = offer.ld_index;
    ret_valid = offer.ret_valid;
    ret_epoch = offer.ret_epoch;
    ret_count = offer.ret_count;
    ret_index = offer.ret_index;
    ret_recheck = offer.ret_recheck;
    ret_addr = offer.ret_addr;
    ret_data = offer.ret_data;
    flush_valid = offer.flush_valid;
    flush_index = offer.flush_index;
    flush_count = offer.flush_count;
    l2_valid = offer.l2_valid;
    l2_line = offer.l2_line;
  endtask

  task automatic sample_outputs();
    core_in_t in;
    core_out_t out;
    in = inputs_now();
    out = outputs_now();
    if (model.cycle != cycle)
      bench_error($sformatf("bench: model at cycle %0d", model.cycle));

    // STIMULUS RULES
    // A group not taken must stay on the pins unchanged, and the flush port
    // has no ready, so a flush is never presented while ld_ready is low.
    if (model.checks_on && last_in.rst_n && in.rst_n && last_in.ret_valid && last_out.ret_ready !== 1'b1 &&
        (!in.ret_valid || in.ret_epoch !== last_in.ret_epoch || in.ret_count !== last_in.ret_count ||
         in.ret_index !== last_in.ret_index || in.ret_recheck !== last_in.ret_recheck ||
         in.ret_addr !== last_in.ret_addr || in.ret_data !== last_in.ret_data))
      bench_error("bench: a group not yet taken changed on the pins");
    if (model.checks_on && in.rst_n && in.flush_valid && out.ld_ready !== 1'b1)
      bench_error("bench: a flush presented while ld_ready is low");

    check_core_release();
    model.step(in, out);
    if (scenario_mode)
      player.observe(in, out, cycle);
    else begin
      core.observe(in, out, cycle);
      if (core.wait_replay)
        l1d.expected_data = core.replay_data;
      l1d.observe(in, out, cycle);
    end
    if (window_start > 0) begin
      if (cycle >= window_start && cycle < window_end) begin
        if (l2_valid && l2_ready)
          window_invalidations++;
        if (ret_resp_valid && !ret_resp_cancel)
          window_retired += int'(ret_resp_retired);
      end
      if (cycle >= window_start + 4 && cycle < window_end + 4)
        for (int p = 0; p < PIPES; p++)
          if (ld_reply_valid[p] && ld_reply_accept[p])
            window_records++;
    end
    if (trace)
      trace_cycle(in, out);
    last_in = in;
    last_out = out;
    if (total_errors() > 60 && !run_over) begin
      run_over = 1;
      $display("BENCH FAIL: %0d errors, run stopped", total_errors());
      $finish;
    end
  endtask

  // +trace prints every transfer and result at the ports.
  function automatic void trace_cycle(core_in_t in, core_out_t out);
    string text;
    text = "";
    if (!in.rst_n)
      text = {text, " rst"};
    for (int p = 0; p < PIPES; p++)
      if (in.ld_valid[p] && out.ld_ready)
        text = {text, $sformatf(" rec%0d(%0d,%h)", p, in.ld_index[INDEX_W*p +: INDEX_W], in.ld_line[LINE_W*p +: LINE_W])};
    for (int p = 0; p < PIPES; p++)
      if (out.ld_reply_valid[p])
        text = {text, $sformatf(" reply%0d(%0d,%b)", p, out.ld_reply_index[INDEX_W*p +: INDEX_W], out.ld_reply_accept[p])};
    if (in.l2_valid && out.l2_ready)
      text = {text, $sformatf(" inv(%h)", in.l2_line)};
    if (in.flush_valid)
      text = {text, $sformatf(" flush(%0d,%0d)", in.flush_index, in.flush_count)};
    if (in.ret_valid)
      text = {text, $sformatf(" group%s(e%0d n%0d %0d %0d %0d %0d r%b)", out.ret_ready ? "" : "-held", in.ret_epoch,
                              in.ret_count, in.ret_index[7:0], in.ret_index[15:8], in.ret_index[23:16],
                              in.ret_index[31:24], in.ret_recheck)};
    if (out.ret_resp_valid)
      text = {text, $sformatf(" resp(c%0d r%0d s%0d)", out.ret_resp_cancel, out.ret_resp_retired, out.ret_resp_stop)};
    if (out.l1d_req_valid)
      text = {text, $sformatf(" l1dreq%s(%h)", in.l1d_req_ready ? "" : "-held", out.l1d_req_addr)};
    if (in.l1d_resp_valid)
      text = {text, " l1dresp"};
    if (out.ret_replay_valid)
      text = {text, $sformatf(" result(%0d squash %0d)", out.ret_replay_index, out.ret_replay_squash)};
    if (text != "")
      $display("TRACE %0d%s", cycle, text);
  endfunction

  task automatic clock_loop();
    forever begin
      @(posedge clk);
      cycle++;
      -> cycle_start;
      #(drive_delay);
      drive_inputs();
      #(sample_delay);
      sample_outputs();
    end
  endtask

  task automatic clk_generator();
    clk = 0;
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  endtask

  task automatic pclk_generator();
    pclk = 0;
    #(pclk_phase);
    forever begin
      pclk = 1;
      #(pclk_period / 2.0);
      pclk = 0;
      #(pclk_period - pclk_period / 2.0);
    end
  endtask

  task automatic watchdog();
    #(real'(max_cycles) * clk_period);
    if (!run_over) begin
      run_over = 1;
      $display("ERROR: watchdog, run still going at cycle %0d", cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(negedge rst_n)
    rst_falls.push_back($realtime);

  always @(posedge rst_n)
    rst_rises.push_back($realtime);

  // RESET RELEASE
  // A reset releases through a synchronizer and two reset stages, so its
  // domain is still in reset at the first four rising edges of its clock
  // that sample it high. No port may take a transfer at one of those edges.
  localparam int RELEASE_EDGES = 4;
  int          core_release_edges;           // clk edges since rst_n rose
  int          apb_release_edges;            // pclk edges since presetn rose
  bit          core_rise_seen;
  bit          apb_answer_seen;
  int          core_rise_low;
  int          core_rise_high;
  int          apb_answer_low;
  int          apb_answer_high;
  int          apb_releases;

  always @(posedge clk)
    if (!rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;

  always @(posedge pclk)
    if (!presetn)
      apb_release_edges = 0;
    else if (apb_release_edges < 1000)
      apb_release_edges++;

  always @(negedge rst_n)
    core_rise_seen = 0;

  always @(negedge presetn) begin
    apb_answer_seen = 0;
    apb_releases++;
  end

  // Called at the sample point, so the readies seen are those of the next edge.
  function automatic void check_core_release();
    if (!rst_n || core_rise_seen || !model.checks_on)
      return;
    if (ld_ready !== 1'b0 || l2_ready !== 1'b0 || ret_ready !== 1'b0) begin
      if (core_release_edges + 1 <= RELEASE_EDGES)
        bench_error($sformatf("readies high at clk edge %0d after rst_n rose, while the core domain is in reset",
                              core_release_edges + 1));
      core_rise_seen = 1;
      if (core_release_edges + 1 < core_rise_low)
        core_rise_low = core_release_edges + 1;
      if (core_release_edges + 1 > core_rise_high)
        core_rise_high = core_release_edges + 1;
    end
  endfunction

  // APB ready is low in every pclk cycle that begins with presetn low, and
  // no access completes at the first edges after presetn rises.
  task automatic apb_reset_monitor();
    bit low_at_edge;
    forever begin
      @(posedge pclk);
      low_at_edge = !presetn;
      #(pclk_drive + pclk_sample);
      if (apb_checks_on && low_at_edge && !presetn && apb_pready)
        bench_error("apb_pready high while presetn is low");
      if (apb_checks_on && presetn && !apb_answer_seen && apb_psel && apb_penable && apb_pready !== 1'b0) begin
        if (apb_release_edges + 1 <= RELEASE_EDGES)
          bench_error($sformatf("an APB access completes at pclk edge %0d after presetn rose, while the APB side is in reset",
                                apb_release_edges + 1));
        apb_answer_seen = 1;
        if (apb_releases > 1) begin
          if (apb_release_edges + 1 < apb_answer_low)
            apb_answer_low = apb_release_edges + 1;
          if (apb_release_edges + 1 > apb_answer_high)
            apb_answer_high = apb_release_edges + 1;
        end
      end
    end
  endtask

  // WAITING
  function automatic bit still_waiting(bit condition, inout int guard, input int limit, input string what);
    if (!condition)
      return 0;
    guard++;
    if (guard > limit) begin
      bench_error($sformatf("gave up waiting for %s", what));
      return 0;
    end
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(cycle_start);
  endtask

  task automatic wait_retired(longint seq, int limit);
    int waited;
    waited = 0;
    while (!core.retired(seq)) begin
      @(cycle_start);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("load %0d not retired after %0d cycles; %s", seq, limit, core.describe(seq)));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!model.idle() || core.pending_work()) begin
      @(cycle_start);
      waited++;
      if (waited > limit) begin
        bench_error("traffic does not drain");
        return;
      end
    end
  endtask

  task automatic drain(int limit);
    core.auto_alloc = 0;
    core.auto_retire = 1;
    core.retire_limit = -1;
    core.inv_pct = 0;
    core.flush_pct = 0;
    while (core.head != core.tail) begin
      @(cycle_start);
      limit--;
      if (limit <= 0) begin
        bench_error($sformatf("loads %0d to %0d never retire", core.head, core.tail - 1));
        return;
      end
    end
    wait_idle(200);
  endtask

  task automatic wait_readies(int limit);
    while (!(last_out.ld_ready && rst_n)) begin
      @(cycle_start);
      limit--;
      if (limit <= 0) begin
        bench_error("readies never rise");
        return;
      end
    end
  endtask

  // RESETS
  // rst_n asserts a quarter clk period after a rising edge and is released
  // after its width, at whatever phase that gives, though never on a clock
  // edge, where a zero-delay netlist would race.
  task automatic pulse_rst_n(realtime width);
    @(cycle_start);
    rst_assert_request = 1;
    #(drive_delay);
    #(clear_of_clocks($realtime + width) - $realtime);
    rst_n = 1;
  endtask

  task automatic pulse_rst_n_aligned(int cycles);
    @(cycle_start);
    rst_assert_request = 1;
    wait_cycles(cycles);
    rst_release_request = 1;
    predicted_rise = cycle + rise_delay;
  endtask

  // Keeps an asynchronous edge away from the clock edges and sampling points.
  function automatic realtime clear_of_clocks(realtime when);
    realtime phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      bit close;
      close = 0;
      phase = when - clk_low - real'($rtoi((when - clk_low) / clk_period)) * clk_period;
      if (phase < 0.03 || clk_period - phase < 0.03 || (phase - drive_delay < 0.03 && drive_delay - phase < 0.03) ||
          (phase - clk_high < 0.03 && clk_high - phase < 0.03) ||
          (phase - drive_delay - sample_delay < 0.03 && drive_delay + sample_delay - phase < 0.03))
        close = 1;
      phase = when - pclk_phase - real'($rtoi((when - pclk_phase) / pclk_period)) * pclk_period;
      if (phase < 0.03 || pclk_period - phase < 0.03 || (phase - pclk_drive < 0.03 && pclk_drive - phase < 0.03) ||
          (phase - pclk_drive - pclk_sample < 0.03 && pclk_drive + pclk_sample - phase < 0.03) ||
          (phase - pclk_period / 2.0 < 0.03 && pclk_period / 2.0 - phase < 0.03))
        close = 1;
      if (!close)
        return when;
      when = when + 0.061;
    end
    return when;
  endfunction

  task automatic pulse_presetn(realtime width);
    realtime start;
    start = clear_of_clocks($realtime);
    #(start - $realtime);
    presetn = 0;
    #(clear_of_clocks($realtime + width) - $realtime);
    presetn = 1;
  endtask

  // Both resets assert in one instant, a quarter clk period after an edge.
  task automatic pulse_both(realtime core_width, realtime apb_width);
    @(cycle_start);
    rst_assert_request = 1;
    #(drive_delay);
    presetn = 0;
    #(clear_of_clocks($realtime + core_width) - $realtime);
    rst_n = 1;
    #(clear_of_clocks($realtime + apb_width - core_width) - $realtime);
    presetn = 1;
  endtask

  function automatic bit rst_low_at(realtime when);
    realtime last_fall, last_rise;
    last_fall = -1.0;
    last_rise = -1.0;
    foreach (rst_falls[i])
      if (rst_falls[i] <= when)
        last_fall = rst_falls[i];
    foreach (rst_rises[i])
      if (rst_rises[i] <= when)
        last_rise = rst_rises[i];
    return last_fall >= 0.0 && last_fall > last_rise;
  endfunction

  // APB
  // 0: normal, 1: PSLVERR required, 2: either (reset asserted near the end),
  // 3: either (begun within 40 ns after rst_n rose).
  function automatic int reset_relation(realtime start, realtime finish);
    int relation;
    relation = 0;
    if (rst_low_at(start))
      return 1;
    foreach (rst_falls[i])
      if (rst_falls[i] > start && rst_falls[i] <= finish) begin
        if (finish - rst_falls[i] >= 3.0 * pclk_period + clk_period)
          return 1;
        relation = 2;
      end
    if (relation == 0)
      foreach (rst_rises[i])
        if (rst_rises[i] <= start && start - rst_rises[i] < 40.0)
          relation = 3;
    return relation;
  endfunction

  task automatic apb_lock();
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1;
  endtask

  task automatic apb_check(bit write, bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe,
                           bit [31:0] rdata, bit error, realtime start, realtime finish,
                           longint first, longint last, bit [2:0] ctrl_then);
    bit [11:0] word_address;
    bit is_ctrl, is_counter;
    int counter;
    int relation;
    word_address = address & 12'hFFC;
    is_ctrl = word_address == 12'h000;
    is_counter = word_address >= 12'h010 && word_address <= 12'h02C;
    counter = (int'(word_address) - 16) / 4;
    relation = reset_relation(start, finish);
    if (!write && error && rdata != 0)
      bench_error($sformatf("APB read of %h: prdata %h with PSLVERR", address, rdata));
    if (!(is_ctrl || is_counter) || (write && is_counter)) begin
      if (!error)
        bench_error($sformatf("APB %s of %h completes without PSLVERR", write ? "write" : "read", address));
      return;
    end
    if (relation == 1) begin
      if (!error)
        bench_error($sformatf("APB %s of %h while the core domain is in reset completes without PSLVERR",
                              write ? "write" : "read", address));
      return;
    end
    if (error) begin
      if (relation == 0)
        bench_error($sformatf("APB %s of %h completes with PSLVERR", write ? "write" : "read", address));
      return;
    end
    if (write)
      return;
    if (is_ctrl) begin
      if (rdata[31:3] != 0)
        bench_error($sformatf("CTRL reads %h, upper bits not 0", rdata));
      if (relation == 0) begin
        if (ctrl_uncertain) begin
          if (rdata[2:0] != model.ctrl && rdata[2:0] != ctrl_option)
            bench_error($sformatf("CTRL reads %h after an abandoned write, expected %h or %h",
                                  rdata, model.ctrl, ctrl_option));
          model.write_ctrl(rdata);
          ctrl_uncertain = 0;
        end else if (rdata[2:0] != ctrl_then)
          bench_error($sformatf("CTRL reads %h, expected %h", rdata, ctrl_then));
      end
      return;
    end
    repeat (3)
      @(posedge clk);
    if (!model.counter_read_ok(counter, rdata, first, last) && !(relation != 0 && rdata == 0))
      bench_error($sformatf("counter %0d (%h) reads %0d, held in no cycle from %0d to %0d (values %0d to %0d)",
                            counter, address, rdata, first, last,
                            model.history_low[int'(first % HISTORY)][counter],
                            model.history_high[int'(last % HISTORY)][counter]));
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              input bit [3:0] strobe, output bit [31:0] rdata, output bit error,
                              output bit abandoned, input bit resume_traffic);
    realtime start, finish;
    longint first, last;
    int waits;
    bit done;
    bit [2:0] ctrl_then;
    rdata = '0;
    error = 0;
    abandoned = 0;
    done = 0;
    ctrl_then = '0;
    apb_lock();
    @(posedge pclk);
    #(pclk_drive);
    if (!presetn) begin
      abandoned = 1;
      apb_owned = 0;
      if (resume_traffic)
        core.quiet = 0;
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(rng.next());
    start = $realtime;
    first = cycle;
    waits = 0;
    @(posedge pclk);
    #(pclk_drive);
    apb_penable = 1;
    while (!done && !abandoned) begin
      #(pclk_sample);
      if (!presetn)
        abandoned = 1;
      else if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        ctrl_then = model.ctrl;
        done = 1;
        if (apb_checks_on && write && (address & 12'hFFC) == 12'h000 && strobe[0] && !error &&
            reset_relation(start, $realtime + pclk_drive) != 2)
          model.write_ctrl(wdata);
      end else begin
        waits++;
        if (waits > 200) begin
          bench_error($sformatf("APB access to %h never completes", address));
          abandoned = 1;
        end else begin
          @(posedge pclk);
          #(pclk_drive);
          if (!presetn)
            abandoned = 1;
        end
      end
    end
    finish = $realtime + pclk_drive;
    last = cycle;
    if (resume_traffic)
      core.quiet = 0;
    @(posedge pclk);
    #(pclk_drive);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(rng.next());
    apb_pwdata = 32'(rng.next());
    apb_owned = 0;
    if (abandoned) begin
      apb_abandoned++;
      if (write && (address & 12'hFFC) == 12'h000 && strobe[0] && wdata[2:0] != model.ctrl) begin
        ctrl_uncertain = 1;
        ctrl_option = wdata[2:0];
      end
      return;
    end
    if (trace)
      $display("TRACE APB %s %h data %h error %b, begun %.1f ns, rst_n relation %0d", write ? "write" : "read",
               address, write ? wdata : rdata, error, start, reset_relation(start, finish));
    apb_accesses++;
    if (error)
      apb_errors_seen++;
    if (waits == 0 && apb_checks_on)
      bench_error($sformatf("APB access to %h completes without a wait state", address));
    if (apb_checks_on)
      apb_check(write, address, wdata, strobe, rdata, error, start, finish, first, last, ctrl_then);
  endtask

  task automatic apb_read(bit [11:0] address);
    bit [31:0] rdata;
    bit error, abandoned;
    apb_transfer(0, address, 32'h0, 4'h0, rdata, error, abandoned, 0);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe);
    bit [31:0] rdata;
    bit error, abandoned;
    apb_transfer(1, address, wdata, strobe, rdata, error, abandoned, 0);
  endtask

  task automatic read_counters();
    for (int k = 0; k < COUNTERS; k++)
      apb_read(12'h010 + 12'(4 * k));
    apb_read(12'h000);
  endtask

  // CTRL changes only while the other ports are quiet, because the cycle in
  // which a write takes effect is free with respect to their traffic.
  // Traffic resumes in the cycle in which apb_pready is seen, so that the
  // new value must already hold.
  task automatic ctrl_write(bit [2:0] value);
    bit [31:0] rdata;
    bit error, abandoned;
    bit change;
    change = value != model.ctrl || ctrl_uncertain;
    if (change)
      quiet_ports();
    apb_transfer(1, 12'h000, {29'h0, value} | (32'(rng.next()) & 32'hFFFF_FFF8), 4'hF, rdata, error, abandoned,
                 change);
  endtask

  // test_mode changes a quarter period after a rising edge, while every clock
  // gate's latch is closed.
  task automatic drive_test_mode(bit value);
    @(cycle_start);
    #(drive_delay);
    test_mode = value;
  endtask

  task automatic quiet_ports();
    int guard;
    core.quiet = 1;
    guard = 0;
    while (still_waiting(!model.idle() || core.wait_replay || core.flush_needed, guard, 2000, "quiet ports"))
      @(cycle_start);
  endtask

  // Reads counters in the background until told to stop.
  bit background_reads;
  task automatic background_reader();
    while (background_reads) begin
      apb_read(12'h010 + 12'(4 * rng.below(COUNTERS)));
      repeat (rng.range(0, 4))
        @(posedge pclk);
    end
  endtask

  // TRAFFIC SETTINGS
  task automatic traffic_mixed();
    core.auto_alloc = 1;
    core.alloc_rate = 3;
    core.max_live = 96;
    core.record_pct = 70;
    core.spread_pattern = 0;
    core.delay_min = 1;
    core.delay_max = 10;
    core.auto_record = 1;
    core.record_rate = 3;
    core.auto_retire = 1;
    core.ret_max = SLOTS;
    core.full_groups = 0;
    core.random_group_size = 1;
    core.retire_limit = -1;
    core.inv_mode = INV_RANDOM;
    core.inv_pct = 50;
    core.inv_hit_pct = 20;
    core.flush_pct = 1;
    core.addr_mode = ADDR_RANDOM;
    core.hot_sets = 6;
    core.tag_pool = 6;
    l1d.ready_pct = 60;
    l1d.latency_min = 1;
    l1d.latency_max = 12;
    l1d.match_pct = 60;
  endtask

  task automatic traffic_off();
    core.auto_alloc = 0;
    core.auto_record = 0;
    core.auto_retire = 0;
    core.inv_mode = INV_OFF;
    core.inv_pct = 0;
    core.flush_pct = 0;
    core.retire_limit = -1;
    core.random_group_size = 0;
    core.full_groups = 0;
    core.ret_max = SLOTS;
  endtask

  function automatic bit [TAG_W-1:0] tag_for(int number);
    return TAG_W'(64'h1_2345_0000 + 64'(number) * 64'h0_0013_0007);
  endfunction

  // Allocates loads without records up to the one just before index, so
  // that the next load allocated takes that index.
  task automatic advance_to_index(int index);
    core.auto_retire = 1;
    core.retire_limit = -1;
    while (core.index_of(core.tail) != index) begin
      if (core.live_count() >= 250)
        @(cycle_start);
      else
        void'(core.alloc_plain());
    end
    wait_retired(core.tail - 1, 400);
    wait_idle(100);
    core.auto_retire = 0;
  endtask

  // Presents the records one a cycle, so that each takes the lowest free way of its set.
  task automatic record_one_by_one(longint loads [$]);
    foreach (loads[k]) begin
      core.force_record(loads[k]);
      @(cycle_start);
    end
  endtask

  // Retires every load and waits for the ports to go quiet.
  task automatic retire_all();
    int guard;
    core.auto_retire = 1;
    core.retire_limit = -1;
    guard = 0;
    while (still_waiting(core.head < core.tail, guard, 3000, $sformatf("retirement; %s", core.describe(core.head))))
      @(cycle_start);
    wait_idle(400);
    core.auto_retire = 0;
  endtask

  // INITIAL RESET
  // Outputs are judged only once the resets have acted, since a netlist
  // starts from random state.
  task automatic initial_reset();
    #0.1;
    rst_n = 0;
    presetn = 0;
    wait_cycles(16);
    model.checks_on = 1;
    wait_cycles(40);
    rst_release_request = 1;
    @(cycle_start);
    while (!last_out.ld_ready) begin
      @(cycle_start);
      if (cycle > rst_release_cycle + 20) begin
        bench_error("readies never rise after the first reset");
        break;
      end
    end
    rise_delay = int'(cycle - 1 - rst_release_cycle);
    $display("NOTE readies rose %0d cycles after rst_n", rise_delay);
    @(posedge pclk);
    #(pclk_drive);
    presetn = 1;
    apb_checks_on = 1;
    repeat (2)
      @(posedge pclk);
  endtask

  // TESTS

  task automatic test_workload();
    core.auto_alloc = 1;
    core.alloc_rate = 4;
    core.max_live = 200;
    core.retire_lag = 40;
    core.hot_sets = 8;
    core.spread_pattern = 1;
    core.delay_min = 1;
    core.delay_max = 2;
    core.auto_record = 1;
    core.record_rate = 3;
    core.auto_retire = 1;
    core.ret_max = SLOTS;
    core.full_groups = 1;
    core.inv_mode = INV_MISS;
    core.inv_pct = 100;
    core.addr_mode = ADDR_SPREAD;
    wait_cycles(200);
    window_start = cycle + 1;
    window_end = window_start + 1000;
    background_reads = 1;
    fork
      background_reader();
    join_none
    wait_cycles(1005);
    background_reads = 0;
    wait_cycles(10);
    drain(600);
    read_counters();
    $display("FIGURE records_per_kcycle %0d", window_records);
    $display("FIGURE invalidations_per_kcycle %0d", window_invalidations);
    $display("FIGURE retirements_per_kcycle %0d", window_retired);
    $display("FIGURE workload_start_ns %0d", $rtoi(clk_low + real'(window_start - 1) * clk_period));
    $display("FIGURE workload_end_ns %0d", $rtoi(clk_low + real'(window_end - 1) * clk_period + 0.999));
    if (window_records < 3000 || window_invalidations < 1000 || window_retired < 4000)
      $display("NOTE workload below the stated rates");
  endtask

  // Both traffic profiles run, the seed choosing which comes first.
  task automatic test_random();
    random_profile(seed % 2 == 0);
    random_profile(seed % 2 != 0);
  endtask

  task automatic random_profile(bit contended);
    traffic_mixed();
    core.scale_hot_sets = 1;
    if (contended) begin
      core.hot_sets = 2;
      core.tag_pool = 3;
      core.max_live = 160;
      core.alloc_rate = 4;
      core.inv_pct = 70;
      core.inv_hit_pct = 35;
      core.flush_pct = 2;
      l1d.ready_pct = 35;
      l1d.latency_max = 25;
      l1d.match_pct = 40;
    end
    background_reads = 1;
    fork
      background_reader();
    join_none
    wait_cycles(1200);
    background_reads = 0;
    wait_cycles(20);

    // REPLAY DISABLED
    ctrl_write(3'b101);
    wait_cycles(400);

    // TABLE DISABLED, THEN COUNTING STOPPED
    ctrl_write(3'b110);
    wait_cycles(150);
    ctrl_write(3'b011);
    wait_cycles(150);
    ctrl_write(3'b111);
    read_counters();
    wait_cycles(800);
    drain(2000);
    read_counters();
  endtask

  // FULL SETS, REFUSAL REASONS, JOINT WAY MATCHING
  task automatic test_refusal();
    longint loads [$];
    longint first, blocker;
    int guard;
    traffic_off();
    l1d.match_pct = 100;
    l1d.latency_min = 1;
    l1d.latency_max = 3;

    // REASON 3: FULL SET, THEN REPLAY OF THE REFUSED LOAD
    // The last record waits until the others are taken. Above three ways it
    // would otherwise meet the record for the last free way in one cycle and
    // be refused for reason 4.
    for (int k = 0; k <= WAYS; k++)
      loads.push_back(core.alloc_line(1, make_line(0, 5, tag_for(k))));
    for (int k = 0; k < WAYS; k++)
      core.force_record(loads[k]);
    wait_forced("records for set 5");
    core.force_record(loads[WAYS]);
    wait_cycles(12);
    retire_all();

    // JOINT MATCHING: PIPE 0 TO AN EMPTY SET, PIPE 2 TO A SET WITH ONLY WAY 0 FREE
    loads.delete();
    for (int k = 0; k < WAYS; k++) begin
      loads.push_back(core.alloc_line(1, make_line(1, 1, tag_for(10 + k))));
      core.force_record(loads[k]);
    end
    wait_cycles(10);
    core.auto_retire = 1;
    core.retire_limit = loads[0] + 1;
    wait_retired(loads[0], 100);
    wait_cycles(3);
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(1, 0, tag_for(20)));
    void'(core.alloc_line(1, make_line(2, 0, tag_for(21))));
    void'(core.alloc_line(1, make_line(1, 1, tag_for(22))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(8);

    // set 1 is full again, so its record is refused beside one for set 0
    first = core.alloc_line(1, make_line(1, 0, tag_for(23)));
    void'(core.alloc_line(1, make_line(1, 1, tag_for(24))));
    core.force_record(first);
    core.force_record(first + 1);
    wait_cycles(8);
    retire_all();

    // REASON 4: PIPE 1 REFUSED BESIDE PIPE 0, PIPE 2 PLACED
    // Sets 2 and 3 of bank 3 keep only way 0 free and set 4 only way 1.
    // Loads retire in order but take ways in record order, which sets this up.
    loads.delete();
    blocker = core.alloc_line(1, make_line(3, 2, tag_for(30)));
    void'(core.alloc_line(1, make_line(3, 3, tag_for(31))));
    void'(core.alloc_line(1, make_line(3, 4, tag_for(32))));
    for (int k = 0; k < WAYS; k++)
      if (k != 1)
        loads.push_back(core.alloc_line(1, make_line(3, 4, tag_for(47 + k))));
    loads.push_front(blocker + 2);
    loads.push_front(loads[1]);
    loads.delete(2);
    loads.push_front(blocker + 1);
    loads.push_front(blocker);
    for (int k = 1; k < WAYS; k++)
      loads.push_back(core.alloc_line(1, make_line(3, 2, tag_for(33 + k))));
    for (int k = 1; k < WAYS; k++)
      loads.push_back(core.alloc_line(1, make_line(3, 3, tag_for(40 + k))));
    record_one_by_one(loads);
    wait_cycles(8);
    core.auto_retire = 1;
    core.retire_limit = blocker + 3;
    wait_retired(blocker + 2, 200);
    wait_cycles(3);
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(3, 2, tag_for(60)));
    void'(core.alloc_line(1, make_line(3, 3, tag_for(61))));
    void'(core.alloc_line(1, make_line(3, 4, tag_for(62))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(8);
    retire_all();

    // THREE RECORDS FOR ONE BANK (THE THIRD IS REFUSED WITH TWO WAYS)
    first = core.alloc_line(1, make_line(5, 10, tag_for(70)));
    void'(core.alloc_line(1, make_line(5, 11, tag_for(71))));
    void'(core.alloc_line(1, make_line(5, 12, tag_for(72))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(2);
    first = core.alloc_line(1, make_line(6, 7, tag_for(73)));
    void'(core.alloc_line(1, make_line(6, 7, tag_for(74))));
    void'(core.alloc_line(1, make_line(6, 7, tag_for(75))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(8);

    // LOWEST WAY: PIPE 0 WITH WAYS 0 AND 1 FREE, PIPE 1 WITH ONLY WAY 0 FREE
    loads.delete();
    blocker = core.alloc_line(1, make_line(4, 8, tag_for(80)));
    void'(core.alloc_line(1, make_line(4, 8, tag_for(81))));
    void'(core.alloc_line(1, make_line(4, 9, tag_for(82))));
    loads.push_back(blocker);
    loads.push_back(blocker + 1);
    loads.push_back(blocker + 2);
    for (int k = 2; k < WAYS; k++)
      loads.push_back(core.alloc_line(1, make_line(4, 8, tag_for(83 + k))));
    for (int k = 1; k < WAYS; k++)
      loads.push_back(core.alloc_line(1, make_line(4, 9, tag_for(90 + k))));
    record_one_by_one(loads);
    wait_cycles(8);
    core.auto_retire = 1;
    core.retire_limit = blocker + 3;
    wait_retired(blocker + 2, 300);
    wait_cycles(3);
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(4, 8, tag_for(100)));
    void'(core.alloc_line(1, make_line(4, 9, tag_for(101))));
    core.force_record(first);
    core.force_record(first + 1);
    wait_cycles(1);
    first = core.alloc_line(1, make_line(4, 8, tag_for(102)));
    void'(core.alloc_line(1, make_line(4, 8, tag_for(103))));
    core.force_record(first);
    core.force_record(first + 1);
    wait_cycles(8);
    retire_all();

    // THREE PIPES, NO JOINT ASSIGNMENT FOR THE THIRD
    // Set 12 of bank 0 keeps ways 0 and 1 free, set 13 way 0 and set 14 way 1,
    // so pipe 0 takes way 1 beside pipe 1 and pipe 2 is refused.
    begin
      longint set12 [$];
      longint set13 [$];
      longint set14 [$];
      loads.delete();
      blocker = core.alloc_line(1, make_line(0, 12, tag_for(110)));
      void'(core.alloc_line(1, make_line(0, 12, tag_for(111))));
      void'(core.alloc_line(1, make_line(0, 13, tag_for(112))));
      void'(core.alloc_line(1, make_line(0, 14, tag_for(113))));
      for (int k = 2; k < WAYS; k++)
        set12.push_back(core.alloc_line(1, make_line(0, 12, tag_for(120 + k))));
      for (int k = 1; k < WAYS; k++)
        set13.push_back(core.alloc_line(1, make_line(0, 13, tag_for(130 + k))));
      for (int k = 1; k < WAYS; k++)
        set14.push_back(core.alloc_line(1, make_line(0, 14, tag_for(140 + k))));
      loads.push_back(blocker);
      loads.push_back(blocker + 1);
      foreach (set12[k])
        loads.push_back(set12[k]);
      loads.push_back(blocker + 2);
      foreach (set13[k])
        loads.push_back(set13[k]);
      loads.push_back(set14[0]);
      loads.push_back(blocker + 3);
      for (int k = 1; k < set14.size(); k++)
        loads.push_back(set14[k]);
      record_one_by_one(loads);
    end
    wait_cycles(8);
    core.auto_retire = 1;
    core.retire_limit = blocker + 4;
    wait_retired(blocker + 3, 300);
    wait_cycles(3);
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(0, 12, tag_for(150)));
    void'(core.alloc_line(1, make_line(0, 13, tag_for(151))));
    void'(core.alloc_line(1, make_line(0, 14, tag_for(152))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(8);
    retire_all();

    // REASON 1: TABLE DISABLED, EVERY LOAD THEN REPLAYED
    ctrl_write(3'b110);
    first = core.tail;
    for (int k = 0; k < 6; k++) begin
      void'(core.alloc_line(1, make_line(k, 3, tag_for(110 + k))));
      core.force_record(first + k);
    end
    wait_cycles(10);
    ctrl_write(3'b111);
    retire_all();

    // A REFUSAL IS SEEN BY A GROUP THREE CYCLES AFTER THE RECORD, NOT TWO
    ctrl_write(3'b110);
    core.record_gap = 2;
    for (int gap = 3; gap >= 2; gap--) begin
      first = core.alloc_line(1, make_line(gap, 6, tag_for(115 + gap)));
      wait_cycles(1);
      core.force_record(first);
      wait_cycles(gap);
      core.auto_retire = 1;
      core.retire_limit = first + 1;
      wait_retired(first, 100);
      if (!core.group_cycle_of.exists(first) || core.group_cycle_of[first] != core.record_cycle[core.index_of(first)] + gap)
        bench_error("bench: retirement group not in the planned cycle");
      core.auto_retire = 0;
      wait_idle(100);
    end
    core.record_gap = 5;

    // REASONS 1 AND 2 TOGETHER: THE FLUSHED RECORD SETS NO BIT
    // The next load of the flushed index has no record and no older replay,
    // so it must retire unstopped.
    first = core.alloc_line(1, make_line(4, 26, tag_for(160)));
    core.force_record(first);
    core.force_flush(first);
    wait_cycles(3);
    void'(core.alloc_plain());
    wait_cycles(6);
    ctrl_write(3'b111);
    retire_all();

    // REASON 2: RECORDS IN THE CYCLE OF A FLUSH THAT COVERS THEM
    first = core.tail;
    for (int k = 0; k < 6; k++)
      void'(core.alloc_line(1, make_line(7, 20 + k, tag_for(120 + k))));
    core.force_record(first);
    core.force_record(first + 1);
    wait_cycles(1);
    core.force_record(first + 2);
    core.force_record(first + 3);
    core.force_record(first + 4);
    core.force_flush(first + 2);
    wait_cycles(2);

    // the flushed indices come back as loads without records, which must not stop
    for (int k = 0; k < 6; k++)
      void'(core.alloc_plain());
    wait_cycles(6);
    retire_all();

    // A FULL SET AND A FLUSH OF THE SAME CYCLE
    loads.delete();
    for (int k = 0; k < WAYS; k++) begin
      loads.push_back(core.alloc_line(1, make_line(2, 9, tag_for(130 + k))));
      core.force_record(loads[k]);
    end
    wait_cycles(4);
    first = core.alloc_line(1, make_line(2, 9, tag_for(140)));
    void'(core.alloc_line(1, make_line(2, 9, tag_for(141))));
    core.force_record(first);
    core.force_record(first + 1);
    core.force_flush(first + 1);
    wait_cycles(3);
    void'(core.alloc_plain());
    wait_cycles(6);
    retire_all();
    read_counters();

    // FULL SETS KEPT WHILE THE CLOCK GATES ARE OPEN
    // test_mode opens every clock gate with scan_en low, as in a scan capture.
    // No transfer is taken in that window, so every entry must still hold its
    // line afterwards, and only its line. The loads take indices from 8 up,
    // so that no entry agrees with an all-zero word.
    advance_to_index(8);
    loads.delete();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 2 * WAYS; k++) begin
        loads.push_back(core.alloc_line(1, make_line(b, k < WAYS ? 0 : SETS - 1, tag_for(300 + 10 * b + k))));
        core.force_record(loads[loads.size() - 1]);
      end
    guard = 0;
    while (still_waiting(core.forced_records.size() != 0, guard, 300, "records"))
      @(cycle_start);
    wait_cycles(6);
    quiet_ports();
    drive_test_mode(1);
    wait_cycles(40);
    drive_test_mode(0);
    core.quiet = 0;

    // lookups: a missing line in every full set, then one held line a bank,
    // spread so that every way of both sets is looked up in some bank
    for (int b = 0; b < BANKS; b++) begin
      core.force_inv(make_line(b, 0, tag_for(400 + b)));
      core.force_inv(make_line(b, SETS - 1, tag_for(410 + b)));
    end
    guard = 0;
    while (still_waiting(core.forced_invs.size() != 0, guard, 300, "invalidations"))
      @(cycle_start);
    wait_cycles(8);
    read_counters();
    for (int b = 0; b < BANKS; b++) begin
      int held;
      held = (b % 2) * WAYS + (b / 2) % WAYS;
      core.force_inv(make_line(b, held < WAYS ? 0 : SETS - 1, tag_for(300 + 10 * b + held)));
    end
    guard = 0;
    while (still_waiting(core.forced_invs.size() != 0, guard, 300, "invalidations"))
      @(cycle_start);
    wait_cycles(8);
    retire_all();
    read_counters();
  endtask

  // RECORDS AGAINST INVALIDATIONS, WAY AND INDEX REUSE
  task automatic test_ordering();
    longint loads [$];
    longint first, old_load, new_load, group_cycle;
    bit [LINE_W-1:0] old_line;
    traffic_off();
    l1d.match_pct = 100;
    l1d.latency_min = 1;
    l1d.latency_max = 4;

    // SAME-CYCLE RECORD AND INVALIDATION IN EVERY BANK
    for (int b = 0; b < BANKS; b++) begin
      first = core.alloc_line(1, make_line(b, 3 + b, tag_for(b)));
      @(cycle_start);
      core.force_record(first);
      core.force_inv(make_line(b, 3 + b, tag_for(b)));
    end
    wait_cycles(8);
    retire_all();

    // MARKS FROM EVERY BANK IN CONSECUTIVE CYCLES
    first = core.tail;
    for (int b = 0; b < BANKS; b++) begin
      void'(core.alloc_line(1, make_line(b, 12, tag_for(20 + b))));
      core.force_record(first + b);
    end
    wait_cycles(6);
    for (int b = 0; b < BANKS; b++)
      core.force_inv(make_line(b, 12, tag_for(20 + b)));
    wait_cycles(12);
    retire_all();

    // ONE LINE RECORDED AND INVALIDATED AT OFFSETS FROM -3 TO +4 CYCLES
    for (int offset = -3; offset <= 4; offset++) begin
      bit [LINE_W-1:0] address;
      address = make_line(offset + 3, 20, tag_for(40 + offset));
      first = core.alloc_line(1, address);
      wait_cycles(2);
      if (offset < 0) begin
        core.force_inv(address);
        wait_cycles(-offset);
        core.force_record(first);
      end else begin
        core.force_record(first);
        wait_cycles(offset);
        core.force_inv(address);
      end
      wait_cycles(8);
      retire_all();
    end

    // INVALIDATION AROUND THE FREE OF A RETIRED ENTRY
    // The group is taken in the cycle in which retirement is let go. A mark
    // that lands after the retirement is stale, so the next load of that
    // index, which has no record, is replayed for nothing.
    for (int offset = 0; offset <= 4; offset++) begin
      bit [LINE_W-1:0] address;
      address = make_line(offset, 25, tag_for(60 + offset));
      old_load = core.alloc_line(1, address);
      core.force_record(old_load);
      wait_cycles(8);
      @(cycle_start);
      group_cycle = cycle;
      core.auto_retire = 1;
      core.retire_limit = old_load + 1;
      wait_cycles(offset);
      core.force_inv(address);
      wait_retired(old_load, 50);
      if (!core.group_cycle_of.exists(old_load) || core.group_cycle_of[old_load] != group_cycle)
        bench_error("bench: retirement group not in the planned cycle");
      retire_all();
      advance_to_index(core.index_of(old_load));
      void'(core.alloc_plain());
      retire_all();
    end

    // WAY REUSE WHILE AN INVALIDATION OF THE OLD LINE IS IN FLIGHT
    // The old entry is freed at the end of cycle 4 of its group and the new
    // record, in cycle 3 of that group, takes the same way two cycles later.
    for (int offset = -3; offset <= 2; offset++) begin
      bit [LINE_W-1:0] new_line;
      old_line = make_line(2, 30, tag_for(80 + offset));
      new_line = make_line(2, 30, tag_for(90 + offset));
      old_load = core.alloc_line(1, old_line);
      core.force_record(old_load);
      wait_cycles(8);
      new_load = core.alloc_line(1, new_line);
      @(cycle_start);
      group_cycle = cycle;
      core.auto_retire = 1;
      core.retire_limit = new_load;
      for (int at = 0; at <= 5; at++) begin
        if (at == 3 + offset)
          core.force_inv(old_line);
        if (at == 3)
          core.force_record(new_load);
        if (at == 1)
          core.auto_retire = 0;
        @(cycle_start);
      end
      if (!core.group_cycle_of.exists(old_load) || core.group_cycle_of[old_load] != group_cycle)
        bench_error("bench: retirement group not in the planned cycle");
      wait_cycles(8);
      core.force_inv(new_line);
      wait_cycles(6);
      retire_all();
      advance_to_index(core.index_of(old_load));
      void'(core.alloc_plain());
      retire_all();
    end

    // INDEX REUSE IN THE CYCLE AFTER THE RETIREMENT
    // The old line is invalidated with the new record, after its entry is freed.
    old_line = make_line(5, 17, tag_for(100));
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(8);
    for (int k = 0; k < LQ - 1; k++)
      void'(core.alloc_plain());
    core.auto_retire = 1;
    core.retire_limit = old_load + 1;
    wait_retired(old_load, 100);
    core.auto_retire = 0;
    new_load = core.alloc_line(1, make_line(5, 17, tag_for(104)));
    core.force_record(new_load);
    core.force_inv(old_line);
    wait_cycles(8);
    core.force_inv(make_line(5, 17, tag_for(104)));
    wait_cycles(8);
    retire_all();

    // THE SAME LINE RECORDED AGAIN BY THE NEXT LOAD OF THE INDEX
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(8);
    for (int k = 0; k < LQ - 1; k++)
      void'(core.alloc_plain());
    core.auto_retire = 1;
    core.retire_limit = old_load + 1;
    wait_retired(old_load, 100);
    core.auto_retire = 0;
    new_load = core.alloc_line(1, old_line);
    core.force_record(new_load);
    wait_cycles(1);
    core.force_inv(old_line);
    wait_cycles(10);
    retire_all();

    // AN INVALIDATION IS SEEN BY GROUPS FROM ITS CYCLE 4 ON
    for (int gap = 3; gap <= 4; gap++) begin
      bit [LINE_W-1:0] address;
      address = make_line(7, 26 + gap, tag_for(107 + gap));
      first = core.alloc_line(1, address);
      core.force_record(first);
      wait_cycles(8);
      core.force_inv(address);
      wait_cycles(gap);
      core.auto_retire = 1;
      core.retire_limit = first + 1;
      wait_retired(first, 100);
      retire_all();
    end

    // A CLEAR AND A SET OF ONE BIT IN ONE CYCLE
    // The old entry is marked by an invalidation in cycle 1 of its group, so
    // the mark lands at the end of cycle 5, as the record of the next load
    // of that index, presented in cycle 4, clears the bit. The clear wins.
    old_line = make_line(4, 21, tag_for(105));
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(8);
    for (int k = 0; k < LQ - 1; k++)
      void'(core.alloc_plain());
    @(cycle_start);
    group_cycle = cycle;
    core.auto_retire = 1;
    core.retire_limit = old_load + 1;
    @(cycle_start);
    core.force_inv(old_line);
    wait_retired(old_load, 100);
    core.auto_retire = 0;
    if (cycle != group_cycle + 4)
      bench_error("bench: the new record misses cycle 4 of the old group");
    new_load = core.alloc_line(1, make_line(4, 22, tag_for(106)));
    core.force_record(new_load);
    wait_cycles(8);
    retire_all();

    // INDEX REUSE IN THE CYCLE AFTER A FLUSH
    old_line = make_line(6, 18, tag_for(101));
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(8);
    core.force_flush(old_load);
    wait_cycles(1);
    new_load = core.alloc_line(1, make_line(6, 18, tag_for(102)));
    core.force_record(new_load);
    core.force_inv(old_line);
    wait_cycles(1);
    core.force_inv(make_line(6, 18, tag_for(102)));
    wait_cycles(10);
    retire_all();

    // A FLUSH WHILE AN INVALIDATION OF ITS ENTRY IS IN FLIGHT
    old_line = make_line(1, 19, tag_for(103));
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(8);
    core.force_inv(old_line);
    wait_cycles(1);
    core.force_flush(old_load);
    wait_cycles(1);
    new_load = core.alloc_plain();
    wait_cycles(8);
    retire_all();

    // A FLUSH OF THE YOUNGEST LOAD WITH THE QUEUE NEARLY FULL
    // The marked load sits 55 indices above the end of the flushed range.
    // That end (130) has bit 6 clear, and a range end read 64 too high would
    // reach the load and clear its conflict bit.
    advance_to_index(185);
    old_line = make_line(2, 23, tag_for(107));
    old_load = core.alloc_line(1, old_line);
    core.force_record(old_load);
    wait_cycles(4);
    core.force_inv(old_line);
    wait_cycles(8);
    for (int k = 0; k < 200; k++)
      void'(core.alloc_plain());
    core.force_flush(core.tail - 1);
    wait_cycles(4);
    retire_all();
    read_counters();
  endtask

  // STOPS, CANCELLED GROUPS, VALUE REPLAY
  task automatic test_replay();
    longint first;
    traffic_off();
    l1d.match_pct = 100;
    l1d.ready_pct = 100;
    l1d.latency_min = 1;
    l1d.latency_max = 3;

    // STOP AT EVERY SLOT, WITH THE GROUPS BEHIND IT CANCELLED
    // The loads behind the group have records, so that no recheck follows
    // the replay, and all are ready before retirement is let go, so that
    // groups of four go out back to back.
    for (int k = 0; k < SLOTS; k++) begin
      first = core.tail;
      for (int j = 0; j < 16; j++)
        void'(core.alloc_line(1, make_line(j % BANKS, 4 + k + j / BANKS, tag_for(100 * k + j))));
      for (int j = 0; j < 16; j++)
        core.force_record(first + j);
      wait_cycles(7);
      core.force_inv(make_line(k, 4 + k, tag_for(100 * k + k)));
      wait_cycles(8);
      retire_all();
    end

    // MATCH AND MISMATCH UNDER L1D BACKPRESSURE AND SLOW RESPONSES
    l1d.ready_low_cycles = 12;
    l1d.forced_latency.push_back(30);
    l1d.forced_match.push_back(1);
    l1d.forced_latency.push_back(2);
    l1d.forced_match.push_back(0);
    l1d.forced_latency.push_back(45);
    l1d.forced_match.push_back(0);
    l1d.forced_latency.push_back(1);
    l1d.forced_match.push_back(1);
    for (int round = 0; round < 4; round++) begin
      first = core.alloc_line(1, make_line(round, 9, tag_for(50 + round)));
      for (int j = 0; j < 5; j++)
        void'(core.alloc_plain());
      core.force_record(first);
      wait_cycles(2);
      core.force_inv(make_line(round, 9, tag_for(50 + round)));
      wait_cycles(6);
      retire_all();
    end
    l1d.ready_low_cycles = 0;

    // REPLAY DISABLED: SQUASH WITHOUT AN L1D READ
    ctrl_write(3'b101);
    first = core.alloc_line(1, make_line(4, 14, tag_for(60)));
    for (int j = 0; j < 6; j++)
      void'(core.alloc_plain());
    core.force_record(first);
    wait_cycles(1);
    core.force_inv(make_line(4, 14, tag_for(60)));
    wait_cycles(6);
    retire_all();
    ctrl_write(3'b111);

    // RECHECK AFTER A MATCHED REPLAY
    // Loads without a record behind a replayed load are checked again.
    first = core.alloc_line(1, make_line(5, 15, tag_for(70)));
    void'(core.alloc_plain());
    void'(core.alloc_line(1, make_line(6, 15, tag_for(71))));
    void'(core.alloc_plain());
    void'(core.alloc_plain());
    void'(core.alloc_line(1, make_line(7, 15, tag_for(72))));
    core.force_record(first);
    core.force_record(first + 2);
    core.force_record(first + 5);
    wait_cycles(3);
    core.force_inv(make_line(5, 15, tag_for(70)));
    wait_cycles(8);
    retire_all();

    // THE BIT OF A MATCHED REPLAY IS CLEARED
    first = core.alloc_line(1, make_line(0, 16, tag_for(80)));
    core.force_record(first);
    wait_cycles(2);
    core.force_inv(make_line(0, 16, tag_for(80)));
    wait_cycles(8);
    retire_all();
    advance_to_index(core.index_of(first));
    void'(core.alloc_plain());
    retire_all();

    // SHORT GROUPS AND MIXED TRAFFIC WITH RANDOM GROUP SIZES
    traffic_mixed();
    core.flush_pct = 0;
    l1d.ready_pct = 50;
    wait_cycles(700);
    drain(2000);
    read_counters();
  endtask

  // PARITY ERRORS FROM THE SRAM MODEL
  task automatic test_parity();
    int guard;
    int k;
    longint first;
    traffic_off();
    l1d.match_pct = 100;
    k = model.upset_write;
    if (k <= 0) begin
      bench_error("the parity run needs +sram_upset_write and +sram_upset_bit");
      return;
    end
    $display("NOTE SRAM upset at write %0d, bit %0d", k, model.upset_bit);

    // K-1 WRITES TO EVERY WAY OF EVERY BANK, THEN FLUSHED
    for (int round = 1; round < k; round++) begin
      first = core.tail;
      for (int w = 0; w < WAYS; w++)
        for (int b = 0; b < BANKS; b++) begin
          void'(core.alloc_line(1, make_line(b, 0, tag_for(1000 * round + 10 * w + b))));
          core.force_record(core.tail - 1);
        end
      guard = 0;
      while (still_waiting(core.forced_records.size() != 0, guard, 300, "records"))
        @(cycle_start);
      wait_cycles(3);
      core.force_flush(first);
      wait_cycles(4);
    end

    // THE K-TH WRITE OF WAY V LANDS IN SET 1+V, WHICH HOLDS WAYS 0 TO V
    // Bank 7 instead takes the K-th writes of ways 0 and 1 in set 1, so that
    // one lookup there finds two upset entries and counts one parity error.
    first = core.tail;
    for (int v = 0; v < WAYS; v++)
      for (int j = 0; j <= v + 1; j++)
        for (int b = 0; b < BANKS; b++) begin
          if (b == BANKS - 1 ? (v == 1 || j > (v == 0 ? 1 : v)) : j > v)
            continue;
          void'(core.alloc_line(1, make_line(b, 1 + v, tag_for(100 * v + 10 * j + b))));
          core.force_record(core.tail - 1);
        end
    guard = 0;
    while (still_waiting(core.forced_records.size() != 0, guard, 300, "records"))
      @(cycle_start);
    void'(core.alloc_line(1, make_line(3, 20, tag_for(900))));
    core.force_record(core.tail - 1);
    wait_cycles(8);

    // LOOKUPS: UNRELATED LINES, A LINE HELD BY A GOOD ENTRY, A CLEAN SET
    for (int v = 0; v < WAYS; v++)
      for (int b = 0; b < BANKS; b++)
        core.force_inv(make_line(b, 1 + v, tag_for(5000 + b)));
    core.force_inv(make_line(2, WAYS, tag_for(100 * (WAYS - 1) + 2)));
    core.force_inv(make_line(3, 20, tag_for(901)));
    core.force_inv(make_line(3, 20, tag_for(900)));
    guard = 0;
    while (still_waiting(core.forced_invs.size() != 0, guard, 300, "invalidations"))
      @(cycle_start);
    wait_cycles(8);
    read_counters();
    retire_all();

    // REWRITTEN WAYS ARE CLEAN AGAIN
    first = core.tail;
    for (int v = 0; v < WAYS; v++)
      for (int b = 0; b < BANKS; b++) begin
        void'(core.alloc_line(1, make_line(b, 1 + v, tag_for(7000 + 10 * v + b))));
        core.force_record(core.tail - 1);
      end
    guard = 0;
    while (still_waiting(core.forced_records.size() != 0, guard, 300, "records"))
      @(cycle_start);
    wait_cycles(6);
    for (int v = 0; v < WAYS; v++)
      core.force_inv(make_line(v, 1 + v, tag_for(8000 + v)));
    guard = 0;
    while (still_waiting(core.forced_invs.size() != 0, guard, 300, "invalidations"))
      @(cycle_start);
    wait_cycles(8);
    retire_all();
    read_counters();
  endtask

  // PARITY ERRORS UNDER RANDOM TRAFFIC
  // Which write of a way is upset depends on the way that each record is
  // given, so this also checks the way assignment among jointly placed pipes.
  task automatic test_parity_traffic();
    if (model.upset_write <= 0) begin
      bench_error("the parity run needs +sram_upset_write and +sram_upset_bit");
      return;
    end
    $display("NOTE SRAM upset at write %0d, bit %0d", model.upset_write, model.upset_bit);
    traffic_mixed();
    core.hot_sets = 3;
    core.tag_pool = 4;
    core.inv_pct = 60;
    core.inv_hit_pct = 30;
    core.flush_pct = 1;
    l1d.match_pct = 80;
    wait_cycles(1500);
    drain(2000);
    read_counters();
  endtask

  // APB REGISTERS, ENABLES AND COUNTERS
  task automatic test_apb();
    longint first;
    traffic_off();
    l1d.match_pct = 50;

    // RESET VALUES, DECODE AND ERRORS
    read_counters();
    apb_read(12'h003);
    apb_read(12'h011);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h00C);
    apb_read(12'h030);
    apb_read(12'h034);
    apb_read(12'h100);
    apb_read(12'hFFC);
    apb_write(12'h008, 32'hFFFF_FFFF, 4'hF);
    apb_write(12'h7FC, 32'h0, 4'hF);
    for (int k = 0; k < COUNTERS; k++)
      apb_write(12'h010 + 12'(4 * k), 32'h1234_5678, 4'hF);
    read_counters();

    // STROBES: BYTE 0 ONLY
    ctrl_write(3'b111);
    apb_write(12'h000, 32'h0000_0000, 4'b1110);
    apb_read(12'h000);
    quiet_ports();
    apb_write(12'h000, 32'hFFFF_FF02, 4'b0001);
    apb_read(12'h000);
    apb_write(12'h002, 32'h0000_0007, 4'b1111);
    apb_read(12'h001);
    core.quiet = 0;

    // EVERY EVENT KIND, COUNTED
    first = core.alloc_line(1, make_line(0, 2, tag_for(1)));
    void'(core.alloc_line(1, make_line(1, 2, tag_for(2))));
    void'(core.alloc_line(1, make_line(2, 2, tag_for(3))));
    for (int k = 0; k < 3; k++)
      core.force_record(first + k);
    wait_cycles(2);
    core.force_inv(make_line(0, 2, tag_for(1)));
    core.force_inv(make_line(1, 2, tag_for(2)));
    core.force_inv(make_line(0, 2, tag_for(1)));
    core.force_inv(make_line(5, 5, tag_for(9)));
    wait_cycles(8);
    l1d.forced_match.push_back(1);
    l1d.forced_match.push_back(0);
    retire_all();
    read_counters();

    // an entry placed already marked, by an invalidation of its own cycle
    first = core.alloc_line(1, make_line(7, 7, tag_for(8)));
    wait_cycles(1);
    core.force_record(first);
    core.force_inv(make_line(7, 7, tag_for(8)));
    wait_cycles(8);
    read_counters();
    retire_all();

    // a refusal with the table disabled
    ctrl_write(3'b110);
    first = core.alloc_line(1, make_line(3, 3, tag_for(4)));
    core.force_record(first);
    wait_cycles(8);
    ctrl_write(3'b111);
    retire_all();
    first = core.alloc_plain();
    core.force_flush(first);
    wait_cycles(4);
    read_counters();

    // COUNTING STOPPED
    ctrl_write(3'b011);
    first = core.alloc_line(1, make_line(4, 4, tag_for(5)));
    void'(core.alloc_line(1, make_line(5, 4, tag_for(6))));
    core.force_record(first);
    core.force_record(first + 1);
    wait_cycles(2);
    core.force_inv(make_line(4, 4, tag_for(5)));
    wait_cycles(8);
    retire_all();
    first = core.alloc_plain();
    core.force_flush(first);
    wait_cycles(6);
    ctrl_write(3'b111);
    read_counters();

    // REPLAY DISABLED
    ctrl_write(3'b101);
    first = core.alloc_line(1, make_line(6, 6, tag_for(7)));
    core.force_record(first);
    wait_cycles(2);
    core.force_inv(make_line(6, 6, tag_for(7)));
    wait_cycles(8);
    retire_all();
    ctrl_write(3'b111);
    read_counters();

    // READS UNDER TRAFFIC
    traffic_mixed();
    background_reads = 1;
    fork
      background_reader();
    join_none
    wait_cycles(600);
    background_reads = 0;
    drain(2000);
    read_counters();

    // PSLVERR WHILE THE CORE DOMAIN IS IN RESET
    fork
      pulse_rst_n_aligned(120);
    join_none
    wait_cycles(4);
    apb_read(12'h000);
    apb_read(12'h018);
    apb_write(12'h000, 32'h0, 4'hF);
    wait_readies(200);
    wait_cycles(45);
    read_counters();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC, AND TRANSFERS IN THE FIRST READY CYCLE
  task automatic test_reset();
    traffic_mixed();
    core.flush_pct = 2;
    wait_cycles(150);
    ctrl_write(3'b101);
    wait_cycles(250);

    // rst_n ALONE, WITH AN APB READ IN FLIGHT
    fork
      apb_read(12'h010);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    core.auto_alloc = 0;
    fork
      pulse_rst_n_aligned(60);
    join_none
    wait_cycles(20);

    // the core offers a group, three records, an invalidation and a flush
    // through the reset, so that all are taken in the first ready cycle
    for (int k = 0; k < SLOTS; k++)
      void'(core.alloc_plain());
    for (int k = 0; k < 8; k++)
      void'(core.alloc_line(1, core.pick_line(core.index_of(core.tail))));
    core.force_inv(core.pick_line(0));
    core.force_flush(core.tail - 1);
    core.auto_alloc = 1;
    wait_readies(200);
    predicted_rise = -1;
    wait_cycles(3);
    quiet_ports();
    wait_cycles(40);
    read_counters();
    core.quiet = 0;
    wait_cycles(200);

    // presetn ALONE, WITH A READ IN FLIGHT
    fork
      apb_read(12'h018);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    pulse_presetn(80.0);
    apb_read(12'h034);
    apb_read(12'h018);
    wait_cycles(100);
    read_counters();

    // presetn ALONE, WITH A CTRL WRITE IN FLIGHT
    quiet_ports();
    fork
      apb_write(12'h000, 32'h3, 4'hF);
    join_none
    repeat (3)
      @(posedge pclk);
    pulse_presetn(60.0);
    apb_read(12'h034);
    apb_read(12'h000);
    core.quiet = 0;
    wait_cycles(200);

    // APB READS BEGUN AROUND THE RELEASE OF rst_n
    quiet_ports();
    for (int step = 0; step < 11; step++) begin
      fork
        pulse_rst_n(40.0);
        begin
          #(20.0 + 7.0 * real'(step));
          apb_read(12'h000);
        end
      join
      wait_readies(100);
      wait_cycles(10);
    end
    core.quiet = 0;
    wait_cycles(100);

    // rst_n ALONE, WITH A CTRL WRITE IN FLIGHT
    quiet_ports();
    fork
      apb_write(12'h000, 32'h6, 4'hF);
    join_none
    repeat (2)
      @(posedge pclk);
    fork
      pulse_rst_n_aligned(50);
    join_none
    wait_cycles(5);
    wait_readies(200);
    predicted_rise = -1;
    wait_cycles(50);
    apb_read(12'h000);
    read_counters();
    core.quiet = 0;
    wait_cycles(200);
    drain(2000);
    read_counters();
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  task automatic test_reset_minimum();
    longint access_cycles;
    longint start_cycle;
    traffic_mixed();
    core.flush_pct = 2;

    // ALONE AND TOGETHER, FROM RANDOM TRAFFIC
    wait_cycles(300);
    pulse_rst_n(40.0);
    wait_readies(100);
    wait_cycles(250);
    fork
      apb_read(12'h014);
    join_none
    @(posedge pclk);
    pulse_presetn(60.0);
    apb_write(12'h010, 32'h0, 4'hF);
    apb_read(12'h014);
    wait_cycles(250);
    pulse_both(40.0, 60.0);
    apb_read(12'h038);
    apb_read(12'h014);
    wait_readies(100);
    wait_cycles(40);
    read_counters();
    wait_cycles(150);
    quiet_ports();

    // LENGTH OF ONE ACCESS IN CLK CYCLES
    start_cycle = cycle;
    apb_read(12'h000);
    access_cycles = cycle - start_cycle;
    $display("NOTE one APB read takes %0d clk cycles", access_cycles);

    // rst_n ASSERTED IN EACH CYCLE OF A CTRL WRITE
    // Steps of two clk cycles reach every pclk cycle of the access four or
    // five times, at a different phase each time.
    for (longint offset = -2; offset <= access_cycles + 2; offset += 2) begin
      @(posedge pclk);
      fork
        apb_write(12'h000, 32'h3, 4'hF);
      join_none
      #1;
      start_cycle = cycle;
      while (cycle < start_cycle + offset + 1)
        @(cycle_start);
      pulse_rst_n(40.0);
      wait_readies(100);
      while (apb_owned)
        @(posedge pclk);
      wait_cycles(45);
      apb_read(12'h000);
    end
    read_counters();

    // presetn ASSERTED IN EACH CYCLE OF A CTRL WRITE
    for (longint offset = 0; offset <= access_cycles + 2; offset += 3) begin
      bit [2:0] value;
      value = (offset % 2 == 0) ? 3'b011 : 3'b111;
      @(posedge pclk);
      fork
        apb_write(12'h000, {29'h0, value}, 4'hF);
      join_none
      #1;
      start_cycle = cycle;
      while (cycle < start_cycle + offset + 1)
        @(cycle_start);
      #(drive_delay);
      pulse_presetn(60.0);
      while (apb_owned)
        @(posedge pclk);
      apb_read(12'h000);
    end
    ctrl_write(3'b111);

    // rst_n ASSERTED IN EACH CYCLE OF A COUNTER READ UNDER TRAFFIC
    core.quiet = 0;
    for (longint offset = 0; offset <= access_cycles; offset += 6) begin
      @(posedge pclk);
      fork
        apb_read(12'h018);
      join_none
      #1;
      start_cycle = cycle;
      while (cycle < start_cycle + offset + 1)
        @(cycle_start);
      pulse_rst_n(40.0);
      wait_readies(100);
      wait_cycles(50);
    end
    drain(2000);
    read_counters();
  endtask

  // A REPLAY READ OUTSTANDING ACROSS rst_n
  task automatic test_l1d_reset();
    int guard;
    longint first;
    traffic_off();
    l1d.ready_pct = 100;
    l1d.match_pct = 100;

    // READ OUTSTANDING LONGER THAN THE RESET PULSE
    for (int round = 0; round < 3; round++) begin
      core.auto_retire = 0;
      first = core.alloc_line(1, make_line(round, 7, tag_for(round)));
      void'(core.alloc_plain());
      core.force_record(first);
      wait_cycles(2);
      core.force_inv(make_line(round, 7, tag_for(round)));
      wait_cycles(6);
      l1d.forced_latency.push_back(120);
      l1d.forced_match.push_back(1);
      core.auto_retire = 1;
      guard = 0;
      while (still_waiting(l1d.reads == 0 || !l1d.busy, guard, 300, "the replay read"))
        @(cycle_start);
      wait_cycles(4 + 7 * round);
      pulse_rst_n(40.0 + 3.3 * round);
      wait_readies(100);
      l1d.reads = 0;
      if (l1d.forced_latency.size() != 0)
        void'(l1d.forced_latency.pop_front());

      // a new replay after the reset gets its own answer
      core.auto_retire = 0;
      first = core.alloc_line(1, make_line(round + 3, 8, tag_for(10 + round)));
      core.force_record(first);
      wait_cycles(2);
      core.force_inv(make_line(round + 3, 8, tag_for(10 + round)));
      wait_cycles(6);
      l1d.forced_latency.push_back(5);
      l1d.forced_match.push_back(round != 1);
      retire_all();
      l1d.reads = 0;
    end

    // RESPONSE GIVEN JUST BEFORE rst_n, RESULT OWED AND NOT GIVEN
    for (int gap = 0; gap < 3; gap++) begin
      core.auto_retire = 0;
      first = core.alloc_line(1, make_line(gap, 9, tag_for(20 + gap)));
      core.force_record(first);
      wait_cycles(2);
      core.force_inv(make_line(gap, 9, tag_for(20 + gap)));
      wait_cycles(6);
      l1d.forced_latency.push_back(6);
      l1d.forced_match.push_back(0);
      core.auto_retire = 1;
      guard = 0;
      while (still_waiting(!l1d.busy, guard, 300, "the replay read"))
        @(cycle_start);
      while (cycle < l1d.answer_cycle + gap)
        @(cycle_start);
      pulse_rst_n(40.0);
      wait_readies(100);
      core.auto_retire = 0;
      first = core.alloc_line(1, make_line(gap + 4, 9, tag_for(30 + gap)));
      core.force_record(first);
      wait_cycles(2);
      core.force_inv(make_line(gap + 4, 9, tag_for(30 + gap)));
      wait_cycles(6);
      l1d.forced_latency.push_back(8);
      l1d.forced_match.push_back(1);
      retire_all();
    end

    // REQUEST NOT YET TAKEN WHEN rst_n ASSERTS
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(6, 10, tag_for(40)));
    core.force_record(first);
    wait_cycles(2);
    core.force_inv(make_line(6, 10, tag_for(40)));
    wait_cycles(6);
    l1d.ready_low_cycles = 200;
    core.auto_retire = 1;
    guard = 0;
    while (still_waiting(!l1d.request_seen, guard, 300, "the replay request"))
      @(cycle_start);
    wait_cycles(3);
    pulse_rst_n(40.0);
    l1d.ready_low_cycles = 0;
    wait_readies(100);
    wait_cycles(20);
    core.auto_retire = 0;
    first = core.alloc_line(1, make_line(7, 10, tag_for(41)));
    core.force_record(first);
    wait_cycles(2);
    core.force_inv(make_line(7, 10, tag_for(41)));
    wait_cycles(6);
    retire_all();
    read_counters();
  endtask

  // PROTOCOL MODEL SCENARIOS
  // Every file gets its own rst_n pulse, so each starts with CTRL, the epoch
  // and the table at their reset values. The reference model checks every
  // output besides those that the file names. The placement case fills all
  // but one way of its sets, so each WAYS has its own file (suffix _wN
  // beside 3), and a WAYS without one fails the run.
  task automatic test_cases();
    string files [$];
    int guard;
    files = {"tests/cases/model_recheck.txt",
             "tests/cases/model_epoch_held_group.txt",
             "tests/cases/model_reset_replay.txt",
             "tests/cases/model_same_cycle_compare.txt",
             "tests/cases/model_clear_wins.txt",
             "tests/cases/model_flush_reuse.txt",
             $sformatf("tests/cases/placement_flushed_pipe%s.txt", WAYS == 3 ? "" : $sformatf("_w%0d", WAYS))};
    traffic_off();
    scenario_mode = 1;
    foreach (files[f]) begin
      if (!player.load(files[f]))
        continue;
      @(cycle_start);
      player.start(cycle);
      guard = 0;
      while (still_waiting(!player.finished, guard, 3000, files[f]))
        @(cycle_start);
      wait_cycles(12);
      if (player.holding)
        bench_error($sformatf("%s: the held group is never taken", files[f]));
      wait_idle(200);
      player.active = 0;
      $display("NOTE %s played, cycle 0 at bench cycle %0d", files[f], player.start_cycle);
      read_counters();
    end
    $display("NOTE scenarios: %0d files, %0d output values checked, %0d L1D reads", files.size(), player.checked,
             player.reads);
  endtask

  // TABLE SWEEP
  // Every entry of every bank is filled, looked up, freed and flushed in
  // rounds, because a fault in one entry's compare or flop shows nowhere
  // else. A round takes one record for each way of a run of sets, so that
  // it stays within the 256 load-queue indices.
  longint           sweep_loads [$];
  bit [LINE_W-1:0]  sweep_lines [$];
  int               sweep_pair [$];
  int               sweep_serial;

  // Tags are distinct multiples of three, so a tag with one bit inverted
  // matches no line of the sweep.
  function automatic bit [TAG_W-1:0] sweep_tag();
    longint value;
    sweep_serial++;
    value = (longint'(sweep_serial) * 64'h9E37_79B1 + 64'h0123_4567) % 64'h1_5555_5555;
    return TAG_W'(3 * value);
  endfunction

  function automatic int sweep_round_pairs();
    return 192 / WAYS / BANKS * BANKS;
  endfunction

  function automatic int sweep_rounds();
    return (BANKS * SETS + sweep_round_pairs() - 1) / sweep_round_pairs();
  endfunction

  task automatic wait_forced(string what);
    int guard;
    guard = 0;
    while (still_waiting(core.forced_records.size() != 0 || core.forced_invs.size() != 0 ||
                         core.forced_flushes.size() != 0, guard, 2000, what))
      @(cycle_start);
  endtask

  // Counters are read only with nothing in flight, so each must read exactly
  // the model's value.
  task automatic read_mark_counters();
    wait_idle(2000);
    wait_cycles(4);
    apb_read(12'h01C);
    apb_read(12'h028);
  endtask

  // Allocates one round of loads and presents their records three a cycle,
  // with one invalidation in every record cycle. With a stride the three
  // records of a cycle go to three banks and each set gets one record from
  // every pipe, in different cycles. Without one, the records of a set come
  // together. Every exact_every-th invalidation is the line of a record of
  // its own cycle, and the others miss that line by one address bit.
  task automatic sweep_fill(int round, int stride, int exact_every);
    int pairs;
    int count;
    int cycles;
    pairs = sweep_round_pairs();
    count = pairs * WAYS;
    cycles = (count + PIPES - 1) / PIPES;
    sweep_loads.delete();
    sweep_lines.delete();
    sweep_pair.delete();
    for (int k = 0; k < count; k++) begin
      int pair;
      bit [LINE_W-1:0] address;
      if (stride > 0)
        pair = (k / PIPES + stride * (k % PIPES)) % pairs;
      else
        pair = k / WAYS;
      sweep_pair.push_back(pair);
      pair = (round * pairs + pair) % (BANKS * SETS);
      address = make_line(pair % BANKS, pair / BANKS, sweep_tag());
      sweep_lines.push_back(address);
      sweep_loads.push_back(core.alloc_line(1, address));
    end
    foreach (sweep_loads[k])
      core.force_record(sweep_loads[k]);
    for (int c = 0; c < cycles; c++) begin
      int target;
      bit [LINE_W-1:0] address;
      target = PIPES * c + c % PIPES;
      if (target >= count)
        target = count - 1;
      address = sweep_lines[target];
      if (exact_every == 0 || c % exact_every != 0)
        address[BANK_W + (7 * c + 5 * round) % (LINE_W - BANK_W)] ^= 1'b1;
      core.force_inv(address);
    end
    wait_forced("sweep records");
    wait_cycles(8);
  endtask

  // Flushes the youngest loads down to stop in flushes of one to three
  // loads, so that the range ends fall on many index values.
  task automatic sweep_flush_to(longint stop, int phase);
    longint from;
    int step;
    from = core.tail;
    step = phase;
    while (from > stop) begin
      int size;
      size = 1 + step % 3;
      step++;
      if (from - size < stop)
        size = int'(from - stop);
      from -= size;
      core.force_flush(from);
    end
    wait_forced("sweep flushes");
    wait_idle(200);
  endtask

  // MARKS AND FLUSHES
  // The youngest third is flushed before the lookups, so that a flushed
  // entry still valid, or a kept one lost, changes CNT_MARK. Every line is
  // then looked up twice: the first lookup of an entry is a new mark, the
  // second is not.
  task automatic sweep_lookup_round(int round, int stride);
    longint first;
    sweep_fill(round, stride, 2);
    first = sweep_loads[0];
    sweep_flush_to(first + 2 * sweep_loads.size() / 3, round);
    read_mark_counters();
    foreach (sweep_lines[k])
      core.force_inv(sweep_lines[k]);
    wait_forced("sweep lookups");
    read_mark_counters();
    for (int k = sweep_lines.size() - 1; k >= 0; k--)
      core.force_inv(sweep_lines[k]);
    wait_forced("sweep lookups");
    read_mark_counters();
    core.force_flush(first);
    wait_forced("sweep flush");
    wait_idle(200);
  endtask

  // FLUSHES CHECKED ONE BY ONE
  // The round is flushed from the youngest load in flushes of one to three
  // loads. After each flush, every set of the flushed loads, and of the
  // window of loads just below them, gets records for the free ways that
  // the model gives it, and the window's sets one more that must be
  // refused. An entry that a flush missed, or one taken by the flush of
  // a neighbouring index, changes a reply there, before a later flush can
  // hide it. Each flush also removes the records of the one before.
  task automatic sweep_chunk_round(int round, int stride, int window);
    longint first;
    longint boundary;
    int step;
    sweep_fill(round, stride, 0);
    first = sweep_loads[0];
    boundary = core.tail;
    step = round;
    while (boundary > first) begin
      int size;
      int probe_bank [$];
      int probe_set [$];
      bit probe_extra [$];
      size = 1 + step % 3;
      step++;
      if (boundary - size < first)
        size = int'(boundary - first);
      boundary -= size;
      core.force_flush(boundary);
      wait_forced("sweep flush");
      wait_cycles(3);
      for (longint seq = boundary - window; seq < boundary + size; seq++) begin
        int bank, set;
        bit seen;
        if (seq < first)
          continue;
        bank = int'(bank_of(sweep_lines[seq - first]));
        set = int'(set_of(sweep_lines[seq - first]));
        seen = 0;
        foreach (probe_bank[i])
          if (probe_bank[i] == bank && probe_set[i] == set)
            seen = 1;
        if (!seen) begin
          probe_bank.push_back(bank);
          probe_set.push_back(set);
          probe_extra.push_back(seq < boundary);
        end
      end
      foreach (probe_bank[i])
        for (int k = 0; k < model.free_ways(probe_bank[i], probe_set[i]) + int'(probe_extra[i]); k++)
          core.force_record(core.alloc_line(1, make_line(probe_bank[i], probe_set[i], sweep_tag())));
      wait_forced("sweep records after a flush");
      wait_cycles(5);
    end
    core.force_flush(first);
    wait_forced("sweep flush");
    wait_idle(200);
  endtask

  // FREES FROM EVERY SLOT
  // With no marks every group holds four loads, so plain loads ahead of the
  // round move each entry's load to slot (offset + position) % 4.
  task automatic sweep_retire_round(int round, int offset);
    for (int k = 0; k < offset; k++)
      void'(core.alloc_plain());
    sweep_fill(round, 0, 0);
    retire_all();
  endtask

  // FREES KEEP THE OTHER ENTRIES
  // Only the first group of the round retires. Every set that still holds
  // loads of the round then gets records for the free ways that the model
  // gives it and one more, which must be refused, so an entry that the free
  // of another index took shows as an accepted record.
  task automatic sweep_free_round(int round);
    longint first;
    bit probed [BANKS][SETS];
    sweep_fill(round, 0, 0);
    first = sweep_loads[0];
    core.auto_retire = 1;
    core.retire_limit = first + SLOTS;
    wait_retired(first + SLOTS - 1, 400);
    core.auto_retire = 0;
    wait_idle(200);
    for (int k = SLOTS; k < sweep_lines.size(); k++) begin
      int bank, set;
      bank = int'(bank_of(sweep_lines[k]));
      set = int'(set_of(sweep_lines[k]));
      if (!probed[bank][set]) begin
        probed[bank][set] = 1;
        for (int j = 0; j <= model.free_ways(bank, set); j++)
          core.force_record(core.alloc_line(1, make_line(bank, set, sweep_tag())));
      end
    end
    wait_forced("sweep records after a free");
    wait_cycles(5);
    retire_all();
  endtask

  // MARKS SEEN AT RETIREMENT
  // One line of every set is looked up, a different way in each round, and
  // every fourth record cycle also carries its own invalidation.
  task automatic sweep_mark_round(int round, int stride);
    int pairs;
    pairs = sweep_round_pairs();
    sweep_fill(round, stride, 4);
    for (int j = 0; j < pairs; j++) begin
      int seen;
      seen = 0;
      foreach (sweep_pair[k])
        if (sweep_pair[k] == j) begin
          if (seen == (j + round) % WAYS)
            core.force_inv(sweep_lines[k]);
          seen++;
        end
    end
    wait_forced("sweep lookups");
    read_mark_counters();
    retire_all();
  endtask

  // PIPES 1 AND 2 FOR ONE FREE WAY
  // Sets 26, 27 and 28 of every bank keep one free way, way (bank + set) %
  // WAYS. The loads that leave those ways are allocated first and retire
  // first, and the records go one a cycle in an order that gives them
  // their ways.
  task automatic sweep_one_free_way();
    longint freed [$];
    longint order [$];
    longint first;
    first = core.tail;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 3; i++)
        freed.push_back(core.alloc_line(1, make_line(b, 26 + i, sweep_tag())));
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 3; i++) begin
        longint loads [$];
        for (int k = 1; k < WAYS; k++)
          loads.push_back(core.alloc_line(1, make_line(b, 26 + i, sweep_tag())));
        loads.insert((b + 26 + i) % WAYS, freed[3 * b + i]);
        foreach (loads[k])
          order.push_back(loads[k]);
      end
    record_one_by_one(order);
    wait_cycles(8);
    core.auto_retire = 1;
    core.retire_limit = first + freed.size();
    wait_retired(first + freed.size() - 1, 400);
    wait_cycles(4);
    core.auto_retire = 0;
    first = core.tail;

    // pipe 0 in another bank, pipes 1 and 2 to set 26: pipe 2 is refused
    for (int b = 0; b < BANKS; b++) begin
      void'(core.alloc_line(1, make_line((b + 1) % BANKS, 5, sweep_tag())));
      void'(core.alloc_line(1, make_line(b, 26, sweep_tag())));
      void'(core.alloc_line(1, make_line(b, 26, sweep_tag())));
    end

    // pipe 0 to set 26, now full, pipes 1 and 2 to set 27: pipes 0 and 2 are refused
    for (int b = 0; b < BANKS; b++) begin
      void'(core.alloc_line(1, make_line(b, 26, sweep_tag())));
      void'(core.alloc_line(1, make_line(b, 27, sweep_tag())));
      void'(core.alloc_line(1, make_line(b, 27, sweep_tag())));
    end

    // pipes 0 and 2 to set 28, pipe 1 in another bank: pipe 2 is refused
    for (int b = 0; b < BANKS; b++) begin
      void'(core.alloc_line(1, make_line(b, 28, sweep_tag())));
      void'(core.alloc_line(1, make_line((b + 1) % BANKS, 6, sweep_tag())));
      void'(core.alloc_line(1, make_line(b, 28, sweep_tag())));
    end
    for (longint seq = first; seq < core.tail; seq++)
      core.force_record(seq);
    wait_forced("records for one free way");
    wait_cycles(8);
    retire_all();
  endtask

  // REFUSALS ON EVERY PIPE AND INDEX NIBBLE
  // With the table disabled, cycle c takes the records of indices 17c to
  // 17c + 2, so each pipe carries every upper and lower nibble. The refused
  // loads retire before the plain loads that move the queue on are
  // allocated, so that no recheck follows their replays.
  task automatic sweep_refusals();
    ctrl_write(3'b110);
    for (int c = 0; c < 16; c++) begin
      longint first;
      advance_to_index(17 * c);
      first = core.tail;
      for (int p = 0; p < PIPES; p++) begin
        void'(core.alloc_line(1, make_line((c + p) % BANKS, c, sweep_tag())));
        core.force_record(first + p);
      end
      wait_forced("refused records");
      wait_cycles(6);
      core.auto_retire = 1;
      core.retire_limit = -1;
      wait_retired(first + PIPES - 1, 400);
      core.auto_retire = 0;
    end
    wait_idle(200);
    ctrl_write(3'b111);
  endtask

  // Each step leaves the round's sets empty, and the next step's records
  // find out whether they are, before any load of a reused index retires and
  // frees an entry left behind.
  task automatic test_sweep();
    traffic_off();
    l1d.ready_pct = 100;
    l1d.latency_min = 1;
    l1d.latency_max = 2;
    l1d.match_pct = 100;
    sweep_serial = 0;
    for (int r = 0; r < sweep_rounds(); r++) begin
      sweep_lookup_round(r, 21);
      sweep_chunk_round(r, 11, 4);
      for (int offset = 0; offset < SLOTS; offset++)
        sweep_retire_round(r, offset);
      sweep_free_round(r);
      sweep_mark_round(r, 13);
      sweep_chunk_round(r, 27, 4);
      sweep_fill(r, 0, 0);
      retire_all();
      read_counters();
    end
    sweep_one_free_way();
    sweep_refusals();
    read_counters();
  endtask

  // END OF RUN
  task automatic finish_run();
    $display("NOTE cycles %0d, records %0d (refused %0d), invalidations %0d, groups %0d, cancelled %0d, stops %0d",
             cycle, core.records_sent, core.refusals_seen, core.invs_sent, core.groups_sent,
             core.cancels_seen, core.stops_seen);
    $display("NOTE loads retired %0d, replay results %0d (squashes %0d), flushes %0d, L1D reads %0d, APB accesses %0d (PSLVERR %0d, abandoned %0d)",
             core.retired_loads, core.results_seen, core.squashes_seen, core.flushes_sent, l1d.reads,
             apb_accesses, apb_errors_seen, apb_abandoned);
    if (core_rise_high > 0)
      $display("NOTE readies first high for clk edge %0d to %0d after rst_n rose", core_rise_low, core_rise_high);
    if (apb_answer_high > 0)
      $display("NOTE first APB completion after presetn rose at pclk edge %0d to %0d", apb_answer_low,
               apb_answer_high);
    $display("NOTE refusals %0d: flush %0d, table disabled %0d, no free way %0d", model.refusals,
             model.refusals_flushed, model.refusals_disabled, model.refusals_full);
    if (core.held_seen != 0)
      $display("NOTE groups held while ret_ready was low %0d, of which cancelled when taken %0d", core.held_seen,
               core.held_cancels);
    $display("FIGURE cycles %0d", cycle);
    if (!run_over) begin
      run_over = 1;
      if (total_errors() != 0)
        $display("BENCH FAIL: %0d errors", total_errors());
      else
        $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : main
    rst_n = 1;
    presetn = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ld_valid = '0;
    ld_line = '0;
    ld_index = '0;
    l1d_req_ready = 0;
    l1d_resp_valid = 0;
    l1d_resp_data = '0;
    ret_valid = 0;
    ret_epoch = 0;
    ret_count = '0;
    ret_index = '0;
    ret_recheck = '0;
    ret_addr = '0;
    ret_data = '0;
    flush_valid = 0;
    flush_index = '0;
    flush_count = '0;
    l2_valid = 0;
    l2_line = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    cycle = 0;
    bench_errors = 0;
    run_over = 0;
    rst_assert_request = 0;
    rst_release_request = 0;
    rst_release_cycle = 0;
    predicted_rise = -1;
    rise_delay = 0;
    apb_checks_on = 0;
    apb_owned = 0;
    ctrl_uncertain = 0;
    ctrl_option = '0;
    apb_accesses = 0;
    apb_errors_seen = 0;
    apb_abandoned = 0;
    background_reads = 0;
    scenario_mode = 0;
    last_in = '0;
    window_start = 0;
    window_end = 0;
    window_records = 0;
    window_invalidations = 0;
    window_retired = 0;
    last_out = '0;
    core_release_edges = 1000;
    apb_release_edges = 1000;
    core_rise_seen = 1;
    apb_answer_seen = 1;
    core_rise_low = 1000;
    core_rise_high = 0;
    apb_answer_low = 1000;
    apb_answer_high = 0;
    apb_releases = 0;

    // RUN SETTINGS
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_low = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_high = clk_period - clk_low;
    drive_delay = real'($rtoi(clk_period * 250.0 + 0.5)) / 1000.0;
    sample_delay = real'($rtoi(clk_period * 750.0 + 0.5)) / 1000.0 - drive_delay;

    // pclk is slower than 10 ns by an odd amount so that its edges walk
    // across every clk phase within a few hundred nanoseconds.
    pclk_period = 10.0 + real'(41 + 7 * (seed % 7)) / 1000.0;
    pclk_phase = 1.0 + real'((seed * 3_719) % 8_000) / 1000.0;
    pclk_drive = real'($rtoi(pclk_period * 250.0)) / 1000.0;
    pclk_sample = real'($rtoi(pclk_period * 500.0)) / 1000.0;
    max_cycles = 60_000;
    $display("NOTE test %s, seed %0d, clk %.3f ns, pclk %.3f ns, WAYS %0d", test_name, seed, clk_period,
             pclk_period, WAYS);

    model = new();
    model.cycle = 1;
    model.trace = trace;
    rng = new(64'(seed) * 64'h1000_0001 + 64'h55);
    core_rng = new(rng.next());
    l1d_rng = new(rng.next());
    core = new(core_rng);
    l1d = new(l1d_rng);
    player = new();

    fork
      clk_generator();
      pclk_generator();
      clock_loop();
      apb_reset_monitor();
      watchdog();
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "refusal": test_refusal();
      "ordering": test_ordering();
      "replay": begin
        test_replay();
        test_l1d_reset();
      end
      "parity": test_parity();
      "parity_traffic": test_parity_traffic();
      "apb": test_apb();
      "reset": test_reset();
      "reset_minimum": test_reset_minimum();
      "cases": test_cases();
      "sweep": test_sweep();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
