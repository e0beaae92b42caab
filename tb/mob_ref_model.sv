package mob_ref_model_pkg;
  import mob_pkg::*;

  localparam int LQ = 256;                     // load-queue indices
  localparam int RING = 16;                    // cycles of transfers kept in flight
  localparam int HISTORY = 1024;               // cycles of counter values kept for APB reads
  localparam int COUNTERS = 8;

  // A replay request or result with no fixed latency must still come within
  // this many cycles, so that a hang fails at the port instead of the watchdog.
  localparam int LIVENESS = 64;

  // COUNTER NUMBERS
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_REFUSE = 1;
  localparam int CNT_INV = 2;
  localparam int CNT_MARK = 3;
  localparam int CNT_REPLAY = 4;
  localparam int CNT_SQUASH = 5;
  localparam int CNT_PARITY = 6;
  localparam int CNT_FLUSH = 7;

  // PORT BUNDLES
  typedef struct packed {
    logic                       rst_n;
    logic [PIPES-1:0]           ld_valid;
    logic [PIPES*LINE_W-1:0]    ld_line;
    logic [PIPES*INDEX_W-1:0]   ld_index;
    logic                       l1d_req_ready;
    logic                       l1d_resp_valid;
    logic [DATA_W-1:0]          l1d_resp_data;
    logic                       ret_valid;
    logic                       ret_epoch;
    logic [2:0]                 ret_count;
    logic [SLOTS*INDEX_W-1:0]   ret_index;
    logic [SLOTS-1:0]           ret_recheck;
    logic [WORD_ADDR_W-1:0]     ret_addr;
    logic [DATA_W-1:0]          ret_data;
    logic                       flush_valid;
    logic [INDEX_W-1:0]         flush_index;
    logic [COUNT_W-1:0]         flush_count;
    logic                       l2_valid;
    logic [LINE_W-1:0]          l2_line;
  } core_in_t;

  typedef struct packed {
    logic                       ld_ready;
    logic [PIPES-1:0]           ld_reply_valid;
    logic [PIPES-1:0]           ld_reply_accept;
    logic [PIPES*INDEX_W-1:0]   ld_reply_index;
    logic                       l1d_req_valid;
    logic [WORD_ADDR_W-1:0]     l1d_req_addr;
    logic                       ret_ready;
    logic                       ret_resp_valid;
    logic                       ret_resp_cancel;
    logic [2:0]                 ret_resp_retired;
    logic                       ret_resp_stop;
    logic                       ret_replay_valid;
    logic                       ret_replay_squash;
    logic [INDEX_W-1:0]         ret_replay_index;
    logic                       l2_ready;
  } core_out_t;

  // LINE FIELDS
  function automatic logic [BANK_W-1:0] bank_of(logic [LINE_W-1:0] line);
    return line[BANK_W-1:0];
  endfunction

  function automatic logic [SET_W-1:0] set_of(logic [LINE_W-1:0] line);
    return line[BANK_W+SET_W-1:BANK_W];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(logic [LINE_W-1:0] line);
    return line[LINE_W-1:BANK_W+SET_W];
  endfunction

  function automatic logic [LINE_W-1:0] make_line(int bank, int set, logic [TAG_W-1:0] tag);
    logic [BANK_W-1:0] bank_bits;
    logic [SET_W-1:0] set_bits;
    bank_bits = bank[BANK_W-1:0];
    set_bits = set[SET_W-1:0];
    return {tag, set_bits, bank_bits};
  endfunction

  // Flush ranges wrap from 255 to 0.
  function automatic bit in_flush_range(logic [INDEX_W-1:0] index, logic [INDEX_W-1:0] first,
                                        logic [COUNT_W-1:0] count);
    logic [INDEX_W-1:0] offset;
    offset = index - first;
    return {1'b0, offset} < count;
  endfunction

  class mob_ref_model;

    // TABLE
    bit              entry_valid   [BANKS][SETS][WAYS];
    bit [TAG_W-1:0]  entry_tag     [BANKS][SETS][WAYS];
    bit [INDEX_W-1:0] entry_index  [BANKS][SETS][WAYS];
    bit              entry_corrupt [BANKS][SETS][WAYS];   // stored word fails parity or index
    bit              entry_marked  [BANKS][SETS][WAYS];   // bank conflict flop
    int              sram_writes   [BANKS][WAYS];         // not cleared by rst_n
    int              upset_write;
    int              upset_bit;

    // CORE DOMAIN REGISTERS
    bit              conflict [LQ];
    bit [2:0]        ctrl;
    bit              expected_epoch;
    bit [31:0]       count_early [COUNTERS];
    bit [31:0]       count_late  [COUNTERS];

    // RESET STATE
    bit              in_reset;
    bit              released;
    longint          assert_cycle;
    longint          release_cycle;
    bit              late_reported;
    bit              checks_on;

    // RECORDS BY CYCLE TAKEN
    bit               rec_valid    [RING][PIPES];
    bit [LINE_W-1:0]  rec_line     [RING][PIPES];
    bit [INDEX_W-1:0] rec_index    [RING][PIPES];
    bit               rec_flushed  [RING][PIPES];
    bit               rec_disabled [RING];
    bit               rec_placed   [RING][PIPES];

    // INVALIDATIONS BY CYCLE TAKEN
    bit               inv_valid      [RING];
    bit [LINE_W-1:0]  inv_line       [RING];
    bit               inv_considered [RING][WAYS];
    int               inv_marks      [RING];
    bit [INDEX_W-1:0] inv_mark_index [RING][WAYS];

    // FLUSHES BY CYCLE TAKEN
    bit               flush_valid [RING];
    bit [INDEX_W-1:0] flush_first [RING];
    bit [COUNT_W-1:0] flush_count [RING];

    // RETIREMENT GROUPS BY CYCLE TAKEN
    bit               group_valid   [RING];
    bit               group_epoch   [RING];
    int               group_count   [RING];
    bit [INDEX_W-1:0] group_index   [RING][SLOTS];
    bit [SLOTS-1:0]   group_recheck [RING];
    bit [WORD_ADDR_W-1:0] group_addr [RING];
    bit [DATA_W-1:0]  group_data    [RING];
    bit [SLOTS-1:0]   group_marked  [RING];
    bit               group_cancel  [RING];
    int               group_retired [RING];
    bit               group_stop    [RING];

    // REPLAY UNIT
    typedef enum int {REPLAY_IDLE, REPLAY_REQUEST, REPLAY_READ, REPLAY_RESULT, REPLAY_NO_READ} replay_state_t;
    replay_state_t    replay_state;
    bit               replay_block;                  // ret_ready held low
    bit [INDEX_W-1:0] replay_index;
    bit [WORD_ADDR_W-1:0] replay_addr;
    bit [DATA_W-1:0]  replay_data;
    bit [DATA_W-1:0]  replay_response;
    longint           replay_group_cycle;
    longint           replay_earliest;
    longint           replay_response_cycle;
    bit               replay_request_seen;
    bit               replay_late_reported;
    bit               free_pending;
    longint           free_pending_cycle;
    bit [INDEX_W-1:0] free_pending_index;

    // COUNTER HISTORY FOR APB READS
    bit [31:0]        history_low  [HISTORY][COUNTERS];
    bit [31:0]        history_high [HISTORY][COUNTERS];
    bit [31:0]        late_add     [RING][COUNTERS];

    // EVENT LOG FOR THE STIMULUS AND THE REPORT
    longint           cycle;
    bit               trace;
    int               errors;
    int               replays_started;
    int               replay_results;
    int               stops;
    int               cancels;
    int               refusals;
    int               refusals_flushed;              // reason 2
    int               refusals_disabled;             // reason 1 without reason 2
    int               refusals_full;                 // reasons 3 and 4 alone
    int               marks_sent;

    function new();
      upset_write = 0;
      upset_bit = 0;
      if (!$value$plusargs("sram_upset_write=%d", upset_write))
        upset_write = 0;
      if (!$value$plusargs("sram_upset_bit=%d", upset_bit))
        upset_bit = 0;
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WAYS; w++)
          sram_writes[b][w] = 0;
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++) begin
            entry_tag[b][s][w] = '0;
            entry_index[b][s][w] = '0;
            entry_corrupt[b][s][w] = 0;
          end
      for (int h = 0; h < HISTORY; h++)
        for (int k = 0; k < COUNTERS; k++) begin
          history_low[h][k] = '0;
          history_high[h][k] = '0;
        end
      cycle = 0;
      trace = 0;
      errors = 0;
      replays_started = 0;
      replay_results = 0;
      stops = 0;
      cancels = 0;
      refusals = 0;
      refusals_flushed = 0;
      refusals_disabled = 0;
      refusals_full = 0;
      marks_sent = 0;
      checks_on = 0;
      clear_core_state();
      in_reset = 1;
      released = 0;
      assert_cycle = 0;
      release_cycle = 0;
      late_reported = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function int slot(longint at);
      return int'(at % RING);
    endfunction

    function void clear_slot(int s);
      for (int p = 0; p < PIPES; p++) begin
        rec_valid[s][p] = 0;
        rec_line[s][p] = '0;
        rec_index[s][p] = '0;
        rec_flushed[s][p] = 0;
        rec_placed[s][p] = 0;
      end
      rec_disabled[s] = 0;
      inv_valid[s] = 0;
      inv_line[s] = '0;
      inv_marks[s] = 0;
      for (int w = 0; w < WAYS; w++) begin
        inv_considered[s][w] = 0;
        inv_mark_index[s][w] = '0;
      end
      flush_valid[s] = 0;
      flush_first[s] = '0;
      flush_count[s] = '0;
      group_valid[s] = 0;
      group_epoch[s] = 0;
      group_count[s] = 0;
      for (int k = 0; k < SLOTS; k++)
        group_index[s][k] = '0;
      group_recheck[s] = '0;
      group_addr[s] = '0;
      group_data[s] = '0;
      group_marked[s] = '0;
      group_cancel[s] = 0;
      group_retired[s] = 0;
      group_stop[s] = 0;
    endfunction

    // Everything that rst_n returns to its reset value.
    function void clear_core_state();
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++) begin
            entry_valid[b][s][w] = 0;
            entry_marked[b][s][w] = 0;
          end
      for (int i = 0; i < LQ; i++)
        conflict[i] = 0;
      ctrl = 3'h7;
      expected_epoch = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        count_early[k] = '0;
        count_late[k] = '0;
      end

      // Counts due in later cycles are kept apart from the transfers of
      // each slot, because a slot is cleared for its new cycle before its
      // counts are applied.
      for (int s = 0; s < RING; s++) begin
        clear_slot(s);
        for (int k = 0; k < COUNTERS; k++)
          late_add[s][k] = '0;
      end
      replay_state = REPLAY_IDLE;
      replay_block = 0;
      replay_index = '0;
      replay_addr = '0;
      replay_data = '0;
      replay_response = '0;
      replay_group_cycle = 0;
      replay_earliest = 0;
      replay_response_cycle = 0;
      replay_request_seen = 0;
      replay_late_reported = 0;
      free_pending = 0;
      free_pending_cycle = 0;
      free_pending_index = '0;
    endfunction

    // COUNTERS
    // An event whose counting cycle is known only to within a stage is counted
    // early in count_early and late in count_late, and a snapshot may fall
    // anywhere between the two.
    function void count_event(int counter, int delay);
      if (!ctrl[2])
        return;
      count_early[counter] = count_early[counter] + 1;
      if (delay == 0)
        count_late[counter] = count_late[counter] + 1;
      else
        late_add[slot(cycle + delay)][counter] = late_add[slot(cycle + delay)][counter] + 1;
    endfunction

    function void record_history();
      int h;
      h = int'(cycle % HISTORY);
      for (int k = 0; k < COUNTERS; k++) begin
        history_low[h][k] = count_late[k];
        history_high[h][k] = count_early[k];
      end
    endfunction

    function void apply_late_counts();
      int s;
      s = slot(cycle);
      for (int k = 0; k < COUNTERS; k++) begin
        count_late[k] = count_late[k] + late_add[s][k];
        late_add[s][k] = '0;
      end
    endfunction

    // A counter read is right when its value was held in some cycle of the access.
    function bit counter_read_ok(int counter, bit [31:0] value, longint first, longint last);
      for (longint c = first - 2; c <= last + 2; c++) begin
        if (c < 1 || c > cycle || c <= cycle - HISTORY)
          continue;
        if (value >= history_low[int'(c % HISTORY)][counter] && value <= history_high[int'(c % HISTORY)][counter])
          return 1;
      end
      return 0;
    endfunction

    function bit idle();
      if (replay_state != REPLAY_IDLE || replay_block || free_pending)
        return 0;
      for (int s = 0; s < RING; s++) begin
        if (inv_valid[s] || flush_valid[s] || group_valid[s])
          return 0;
        for (int p = 0; p < PIPES; p++)
          if (rec_valid[s][p])
            return 0;
      end
      return 1;
    endfunction

    function int free_ways(int bank, int set);
      int free;
      free = 0;
      for (int w = 0; w < WAYS; w++)
        if (!entry_valid[bank][set][w])
          free++;
      return free;
    endfunction

    // WAY MATCHING
    // Assigns distinct free ways to the pipes in order, the lowest way first,
    // so the first complete assignment found is the one the bank takes.
    function bit assign_ways(int count, int sets[PIPES], bit free[PIPES][WAYS], output int ways[PIPES]);
      int way0, way1, way2;
      for (int p = 0; p < PIPES; p++)
        ways[p] = -1;
      if (count == 0)
        return 1;
      for (way0 = 0; way0 < WAYS; way0++) begin
        if (!free[0][way0])
          continue;
        if (count == 1) begin
          ways[0] = way0;
          return 1;
        end
        for (way1 = 0; way1 < WAYS; way1++) begin
          if (!free[1][way1] || way1 == way0)
            continue;
          if (count == 2) begin
            ways[0] = way0;
            ways[1] = way1;
            return 1;
          end
          for (way2 = 0; way2 < WAYS; way2++) begin
            if (!free[2][way2] || way2 == way0 || way2 == way1)
              continue;
            ways[0] = way0;
            ways[1] = way1;
            ways[2] = way2;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Places the records taken at slot s, in their cycle 2.
    function void place_records(int s, output int way_of[PIPES]);
      for (int p = 0; p < PIPES; p++)
        way_of[p] = -1;
      for (int b = 0; b < BANKS; b++) begin
        int members[PIPES];
        int member_count;
        int chosen[PIPES];
        int chosen_count;
        int sets[PIPES];
        bit free[PIPES][WAYS];
        int ways[PIPES];
        member_count = 0;
        for (int p = 0; p < PIPES; p++)
          if (rec_valid[s][p] && !rec_flushed[s][p] && !rec_disabled[s] && int'(bank_of(rec_line[s][p])) == b) begin
            members[member_count] = p;
            member_count++;
          end
        chosen_count = 0;
        for (int m = 0; m < member_count; m++) begin
          int trial_sets[PIPES];
          bit trial_free[PIPES][WAYS];
          int trial_ways[PIPES];
          for (int c = 0; c < chosen_count; c++) begin
            trial_sets[c] = sets[c];
            for (int w = 0; w < WAYS; w++)
              trial_free[c][w] = free[c][w];
          end
          trial_sets[chosen_count] = int'(set_of(rec_line[s][members[m]]));
          for (int w = 0; w < WAYS; w++)
            trial_free[chosen_count][w] = !entry_valid[b][trial_sets[chosen_count]][w];
          for (int c = chosen_count + 1; c < PIPES; c++) begin
            trial_sets[c] = 0;
            for (int w = 0; w < WAYS; w++)
              trial_free[c][w] = 0;
          end
          if (assign_ways(chosen_count + 1, trial_sets, trial_free, trial_ways)) begin
            chosen[chosen_count] = members[m];
            sets[chosen_count] = trial_sets[chosen_count];
            for (int w = 0; w < WAYS; w++)
              free[chosen_count][w] = trial_free[chosen_count][w];
            chosen_count++;
          end
        end
        for (int c = chosen_count; c < PIPES; c++) begin
          sets[c] = 0;
          for (int w = 0; w < WAYS; w++)
            free[c][w] = 0;
        end
        if (!assign_ways(chosen_count, sets, free, ways))
          fail("model: placement lost its assignment");
        for (int c = 0; c < chosen_count; c++) begin
          rec_placed[s][chosen[c]] = 1;
          way_of[chosen[c]] = ways[c];
        end
        if (trace && member_count > 0) begin
          string text;
          text = "";
          for (int m = 0; m < member_count; m++) begin
            text = {text, $sformatf(" pipe %0d set %0d free", members[m], set_of(rec_line[s][members[m]]))};
            for (int w = 0; w < WAYS; w++)
              if (!entry_valid[b][set_of(rec_line[s][members[m]])][w])
                text = {text, $sformatf(" %0d", w)};
            text = {text, $sformatf(" way %0d;", way_of[members[m]])};
          end
          $display("MODEL %0d bank %0d:%s", cycle, b, text);
        end
      end
    endfunction

    function bit quiet_outputs(core_out_t out);
      return !(|out.ld_reply_valid) && !out.ret_resp_valid && !out.ret_replay_valid && !out.l1d_req_valid;
    endfunction

    // REPLAY UNIT CHECK
    // Returns 1 in the cycle of a replay result, with the squash bit.
    function bit check_replay(core_in_t in, core_out_t out, output bit squash);
      bit result;
      result = 0;
      squash = 0;
      case (replay_state)
        REPLAY_IDLE: begin
          if (out.l1d_req_valid)
            fail("l1d_req_valid with no replay pending");
          if (out.ret_replay_valid)
            fail("ret_replay_valid with no replay pending");
          if (in.l1d_resp_valid)
            fail("bench: L1D response with no read outstanding");
        end
        REPLAY_REQUEST: begin
          if (out.ret_replay_valid)
            fail("ret_replay_valid before the L1D read");
          if (in.l1d_resp_valid)
            fail("bench: L1D response before the read was taken");
          if (out.l1d_req_valid) begin
            if (cycle < replay_earliest)
              fail($sformatf("l1d request in cycle %0d, before the cycle after the response (%0d)", cycle, replay_earliest));
            if (out.l1d_req_addr !== replay_addr)
              fail($sformatf("l1d_req_addr %h, expected %h", out.l1d_req_addr, replay_addr));
            if (!replay_request_seen) begin
              replay_request_seen = 1;
              count_event(CNT_REPLAY, 2);
              replays_started++;
            end
            if (in.l1d_req_ready)
              replay_state = REPLAY_READ;
          end else begin
            if (replay_request_seen)
              fail("l1d_req_valid dropped before l1d_req_ready");
            if (cycle > replay_earliest + LIVENESS && !replay_late_reported) begin
              fail("no l1d request for a replay");
              replay_late_reported = 1;
            end
          end
        end
        REPLAY_READ: begin
          if (out.l1d_req_valid)
            fail("a second l1d request for one replay");
          if (out.ret_replay_valid)
            fail("ret_replay_valid before the L1D response");
          if (in.l1d_resp_valid) begin
            replay_response = in.l1d_resp_data;
            replay_response_cycle = cycle;
            replay_state = REPLAY_RESULT;
          end
        end
        REPLAY_RESULT: begin
          if (out.l1d_req_valid)
            fail("a second l1d request for one replay");
          if (in.l1d_resp_valid)
            fail("bench: a second L1D response");
          if (out.ret_replay_valid) begin
            if (cycle < replay_response_cycle + 2)
              fail($sformatf("replay result %0d cycles after the L1D response, expected at least 2", cycle - replay_response_cycle));
            squash = (replay_response != replay_data);
            if (out.ret_replay_squash !== squash)
              fail($sformatf("ret_replay_squash %b, expected %b", out.ret_replay_squash, squash));
            if (out.ret_replay_index !== replay_index)
              fail($sformatf("ret_replay_index %0d, expected %0d", out.ret_replay_index, replay_index));
            result = 1;
          end else if (cycle > replay_response_cycle + LIVENESS && !replay_late_reported) begin
            fail("no replay result after the L1D response");
            replay_late_reported = 1;
          end
        end
        REPLAY_NO_READ: begin
          if (out.l1d_req_valid)
            fail("l1d request with REPLAY_EN at 0");
          if (in.l1d_resp_valid)
            fail("bench: L1D response with no read outstanding");
          if (cycle == replay_group_cycle + 6) begin
            squash = 1;
            if (out.ret_replay_valid !== 1'b1)
              fail("no squash three cycles after the response with REPLAY_EN at 0");
            else begin
              if (out.ret_replay_squash !== 1'b1)
                fail("ret_replay_squash 0 with REPLAY_EN at 0");
              if (out.ret_replay_index !== replay_index)
                fail($sformatf("ret_replay_index %0d, expected %0d", out.ret_replay_index, replay_index));
            end
            result = 1;
          end else if (out.ret_replay_valid)
            fail("ret_replay_valid with REPLAY_EN at 0, expected three cycles after the response");
        end
        default: ;
      endcase
      return result;
    endfunction

    // ONE CLK CYCLE
    // Checks the outputs of this cycle against the state at its start, then
    // applies the transfers of this cycle and the end-of-cycle updates.
    function void step(core_in_t in, core_out_t out);
      int s0, s1, s2, s3, s4;
      bit set_bits [LQ];
      bit clear_bits [LQ];
      bit free_index [LQ];
      bit flip;
      bit result;
      bit squash;
      int way_of [PIPES];
      bit marked_set [BANKS][SETS][WAYS];
      bit ret_ready_now;

      s0 = slot(cycle);
      s1 = slot(cycle - 1);
      s2 = slot(cycle - 2);
      s3 = slot(cycle - 3);
      s4 = slot(cycle - 4);

      // RESET
      if (!in.rst_n) begin
        if (!in_reset) begin
          clear_core_state();
          in_reset = 1;
          assert_cycle = cycle;
        end
        released = 0;
        late_reported = 0;
        if (checks_on) begin
          if (out.ld_reply_valid === 'x) ;
          if (out.ld_ready || out.l2_ready || out.ret_ready)
            fail("a ready is high while rst_n is low");
          if (cycle > assert_cycle && !quiet_outputs(out))
            fail("a reply, response, replay result or L1D request while rst_n is low");
        end
        clear_slot(s0);
        record_history();
        cycle++;
        return;
      end

      if (in_reset) begin
        if (!released) begin
          released = 1;
          release_cycle = cycle;
        end
        if (checks_on) begin
          if (!quiet_outputs(out))
            fail("a reply, response, replay result or L1D request before the readies rise");
        end
        if (out.ld_ready || out.l2_ready || out.ret_ready) begin
          if (!(out.ld_ready && out.l2_ready && out.ret_ready))
            fail($sformatf("readies rise apart (ld %b, l2 %b, ret %b)", out.ld_ready, out.l2_ready, out.ret_ready));
          if (cycle == release_cycle)
            fail("readies high in the cycle in which rst_n rises");
          in_reset = 0;
        end else begin
          if (checks_on && cycle >= release_cycle + 8 && !late_reported) begin
            fail("readies still low eight cycles after rst_n rose");
            late_reported = 1;
          end
          clear_slot(s0);
          record_history();
          cycle++;
          return;
        end
      end

      // OUTPUT CHECKS
      ret_ready_now = !replay_block;
      if (checks_on) begin
        if (out.ld_ready !== 1'b1)
          fail("ld_ready low out of reset");
        if (out.l2_ready !== 1'b1)
          fail("l2_ready low out of reset");
        if (out.ret_ready !== !replay_block)
          fail($sformatf("ret_ready %b, expected %b", out.ret_ready, !replay_block));
        for (int p = 0; p < PIPES; p++) begin
          if (out.ld_reply_valid[p] !== rec_valid[s4][p])
            fail($sformatf("ld_reply_valid[%0d] %b, expected %b", p, out.ld_reply_valid[p], rec_valid[s4][p]));
          else if (rec_valid[s4][p]) begin
            if (out.ld_reply_accept[p] !== rec_placed[s4][p])
              fail($sformatf("ld_reply_accept[%0d] %b for index %0d line %h, expected %b", p,
                             out.ld_reply_accept[p], rec_index[s4][p], rec_line[s4][p], rec_placed[s4][p]));
            if (out.ld_reply_index[INDEX_W*p +: INDEX_W] !== rec_index[s4][p])
              fail($sformatf("ld_reply_index[%0d] %0d, expected %0d", p,
                             out.ld_reply_index[INDEX_W*p +: INDEX_W], rec_index[s4][p]));
          end
        end
        if (out.ret_resp_valid !== group_valid[s3])
          fail($sformatf("ret_resp_valid %b, expected %b", out.ret_resp_valid, group_valid[s3]));
        else if (group_valid[s3]) begin
          if (out.ret_resp_cancel !== group_cancel[s3] || out.ret_resp_retired !== 3'(group_retired[s3]) ||
              out.ret_resp_stop !== group_stop[s3])
            fail($sformatf("response cancel %b retired %0d stop %b, expected cancel %b retired %0d stop %b (first index %0d)",
                           out.ret_resp_cancel, out.ret_resp_retired, out.ret_resp_stop,
                           group_cancel[s3], group_retired[s3], group_stop[s3], group_index[s3][0]));
        end
      end
      result = check_replay(in, out, squash);

      for (int i = 0; i < LQ; i++) begin
        set_bits[i] = 0;
        clear_bits[i] = 0;
        free_index[i] = 0;
      end
      flip = 0;
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            marked_set[b][s][w] = 0;

      // RETIREMENT CYCLE 1: READ
      if (group_valid[s1])
        for (int k = 0; k < SLOTS; k++)
          if (k < group_count[s1])
            group_marked[s1][k] = conflict[group_index[s1][k]] | group_recheck[s1][k];

      // RETIREMENT CYCLE 2: DECIDE
      if (group_valid[s2]) begin
        if (group_epoch[s2] != expected_epoch) begin
          group_cancel[s2] = 1;
          group_retired[s2] = 0;
          group_stop[s2] = 0;
          cancels++;
        end else begin
          int first_marked;
          first_marked = group_count[s2];
          for (int k = SLOTS - 1; k >= 0; k--)
            if (k < group_count[s2] && group_marked[s2][k])
              first_marked = k;
          group_retired[s2] = first_marked;
          group_stop[s2] = (first_marked < group_count[s2]);
          if (group_stop[s2]) begin
            flip = 1;
            stops++;
            if (first_marked == 0) begin
              if (replay_state != REPLAY_IDLE)
                fail("bench: a second replay while one is pending");
              replay_block = 1;
              replay_index = group_index[s2][0];
              replay_addr = group_addr[s2];
              replay_data = group_data[s2];
              replay_group_cycle = cycle - 2;
              replay_earliest = cycle + 2;
              replay_request_seen = 0;
              replay_late_reported = 0;
              replay_state = ctrl[1] ? REPLAY_REQUEST : REPLAY_NO_READ;
            end
          end
        end
      end

      // RETIREMENT CYCLE 3: CLEAR RETIRED BITS
      if (group_valid[s3] && !group_cancel[s3])
        for (int k = 0; k < SLOTS; k++)
          if (k < group_retired[s3])
            clear_bits[group_index[s3][k]] = 1;

      // RETIREMENT CYCLE 4: FREE ENTRIES
      if (group_valid[s4] && !group_cancel[s4])
        for (int k = 0; k < SLOTS; k++)
          if (k < group_retired[s4])
            free_index[group_index[s4][k]] = 1;
      if (free_pending && free_pending_cycle == cycle) begin
        free_index[free_pending_index] = 1;
        free_pending = 0;
      end

      // REPLAY RESULT
      if (result) begin
        replay_results++;
        replay_block = 0;
        if (squash)
          count_event(CNT_SQUASH, 0);
        else begin
          clear_bits[replay_index] = 1;
          free_pending = 1;
          free_pending_cycle = cycle + 1;
          free_pending_index = replay_index;
        end
        replay_state = REPLAY_IDLE;
      end

      // RECORD CYCLE 1: CLEAR, TABLE ENABLE
      for (int p = 0; p < PIPES; p++)
        if (rec_valid[s1][p])
          clear_bits[rec_index[s1][p]] = 1;
      rec_disabled[s1] = !ctrl[0];

      // RECORD CYCLE 3: REFUSALS
      for (int p = 0; p < PIPES; p++)
        if (rec_valid[s3][p] && !rec_placed[s3][p] && !rec_flushed[s3][p])
          set_bits[rec_index[s3][p]] = 1;

      // RECORD CYCLE 4: REPLY COUNTS
      for (int p = 0; p < PIPES; p++)
        if (rec_valid[s4][p]) begin
          if (rec_placed[s4][p])
            count_event(CNT_ACCEPT, 0);
          else begin
            count_event(CNT_REFUSE, 0);
            refusals++;
            if (rec_flushed[s4][p])
              refusals_flushed++;
            else if (rec_disabled[s4])
              refusals_disabled++;
            else
              refusals_full++;
          end
        end

      // FLUSH CYCLE 1
      if (flush_valid[s1])
        for (int i = 0; i < LQ; i++)
          if (in_flush_range(i[INDEX_W-1:0], flush_first[s1], flush_count[s1]))
            clear_bits[i] = 1;

      // INVALIDATION CYCLE 4: MARKS
      for (int m = 0; m < WAYS; m++)
        if (m < inv_marks[s4])
          set_bits[inv_mark_index[s4][m]] = 1;

      // INVALIDATION CYCLE 3: LOOKUP
      if (inv_valid[s3]) begin
        int b, st;
        bit parity;
        b = int'(bank_of(inv_line[s3]));
        st = int'(set_of(inv_line[s3]));
        parity = 0;
        for (int w = 0; w < WAYS; w++)
          if (inv_considered[s3][w] && entry_valid[b][st][w]) begin
            if (entry_corrupt[b][st][w])
              parity = 1;
            if (entry_corrupt[b][st][w] || entry_tag[b][st][w] == tag_of(inv_line[s3])) begin
              inv_mark_index[s3][inv_marks[s3]] = entry_index[b][st][w];
              inv_marks[s3]++;
              marks_sent++;
              if (!entry_marked[b][st][w])
                count_event(CNT_MARK, 2);
              marked_set[b][st][w] = 1;
            end
          end
        if (parity)
          count_event(CNT_PARITY, 2);
      end

      // BANK CYCLE 2: PLACEMENT, INVALIDATION READ, FLUSH
      place_records(s2, way_of);
      if (inv_valid[s2]) begin
        int b, st;
        b = int'(bank_of(inv_line[s2]));
        st = int'(set_of(inv_line[s2]));
        for (int w = 0; w < WAYS; w++)
          inv_considered[s2][w] = entry_valid[b][st][w];
      end

      // TABLE UPDATES AT THE END OF THE CYCLE
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            if (entry_valid[b][s][w]) begin
              if (free_index[entry_index[b][s][w]])
                entry_valid[b][s][w] = 0;
              else if (flush_valid[s2] && in_flush_range(entry_index[b][s][w], flush_first[s2], flush_count[s2]))
                entry_valid[b][s][w] = 0;
              if (marked_set[b][s][w])
                entry_marked[b][s][w] = 1;
            end
      for (int p = 0; p < PIPES; p++)
        if (rec_placed[s2][p]) begin
          int b, st, w;
          bit same_cycle;
          b = int'(bank_of(rec_line[s2][p]));
          st = int'(set_of(rec_line[s2][p]));
          w = way_of[p];
          same_cycle = inv_valid[s2] && inv_line[s2] == rec_line[s2][p];
          sram_writes[b][w]++;
          entry_valid[b][st][w] = 1;
          entry_tag[b][st][w] = tag_of(rec_line[s2][p]);
          entry_index[b][st][w] = rec_index[s2][p];
          entry_corrupt[b][st][w] = (upset_write > 0 && sram_writes[b][w] == upset_write);
          entry_marked[b][st][w] = same_cycle;
          if (same_cycle) begin
            inv_mark_index[s2][inv_marks[s2]] = rec_index[s2][p];
            inv_marks[s2]++;
            marks_sent++;
            count_event(CNT_MARK, 2);
          end
        end

      // CONFLICT VECTOR: A CLEAR WINS
      for (int i = 0; i < LQ; i++)
        conflict[i] = (conflict[i] | set_bits[i]) & !clear_bits[i];

      if (flip)
        expected_epoch = !expected_epoch;

      // TRANSFERS OF THIS CYCLE
      clear_slot(s0);
      for (int p = 0; p < PIPES; p++)
        if (in.ld_valid[p]) begin
          rec_valid[s0][p] = 1;
          rec_line[s0][p] = in.ld_line[LINE_W*p +: LINE_W];
          rec_index[s0][p] = in.ld_index[INDEX_W*p +: INDEX_W];
          rec_flushed[s0][p] = in.flush_valid &&
                               in_flush_range(rec_index[s0][p], in.flush_index, in.flush_count);
        end
      if (in.l2_valid) begin
        inv_valid[s0] = 1;
        inv_line[s0] = in.l2_line;
        count_event(CNT_INV, 0);
      end
      if (in.flush_valid) begin
        if (in.flush_count == 0 || in.flush_count > 256)
          fail("bench: flush_count out of range");
        flush_valid[s0] = 1;
        flush_first[s0] = in.flush_index;
        flush_count[s0] = in.flush_count;
        count_event(CNT_FLUSH, 0);
      end
      if (in.ret_valid && ret_ready_now) begin
        if (in.ret_count == 0 || in.ret_count > SLOTS)
          fail("bench: ret_count out of range");
        group_valid[s0] = 1;
        group_epoch[s0] = in.ret_epoch;
        group_count[s0] = int'(in.ret_count);
        for (int k = 0; k < SLOTS; k++)
          group_index[s0][k] = in.ret_index[INDEX_W*k +: INDEX_W];
        group_recheck[s0] = in.ret_recheck;
        group_addr[s0] = in.ret_addr;
        group_data[s0] = in.ret_data;
      end

      record_history();
      apply_late_counts();
      cycle++;
    endfunction

    // CTRL AS SEEN FROM APB
    function void write_ctrl(bit [31:0] value);
      ctrl = value[2:0];
    endfunction

  endclass

endpackage
