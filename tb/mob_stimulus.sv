package mob_stimulus_pkg;
  import mob_pkg::*;
  import mob_ref_model_pkg::*;

  // RANDOM SOURCE
  // xorshift64*, so that a run repeats from its seed whatever the simulator seeds.
  class mob_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {ADDR_RANDOM, ADDR_SPREAD} addr_mode_t;
  typedef enum int {INV_OFF, INV_RANDOM, INV_MISS} inv_mode_t;

  // CORE
  // The load queue, record and retirement side of the core. It keeps the rules
  // for the neighbours and follows the responses that it sees at the ports.
  class mob_core;
    mob_random rng;

    // KNOBS
    bit         auto_alloc;
    int         alloc_rate;
    int         max_live;
    int         record_pct;
    bit         spread_pattern;       // exactly one load without a record in every four
    int         delay_min;
    int         delay_max;
    bit         auto_record;
    int         record_rate;          // records offered per cycle at most
    bit         auto_retire;
    int         ret_max;
    bit         full_groups;
    bit         random_group_size;
    int         record_gap;           // cycles from a record to its load's group; below 5 the reply is not awaited
    int         retire_lag;           // cycles from allocation to retirement at least
    longint     retire_limit;         // loads from this one on wait; -1 for none
    inv_mode_t  inv_mode;
    int         inv_pct;
    int         inv_hit_pct;
    int         flush_pct;
    addr_mode_t addr_mode;
    int         hot_sets;
    bit         scale_hot_sets;       // hot_sets counted for three ways
    int         tag_pool;
    bit         quiet;

    // LOAD QUEUE, BY INDEX
    bit               live          [LQ];
    longint           uid           [LQ];
    longint           seq_of        [LQ];
    bit               has_record    [LQ];
    bit               record_sent   [LQ];
    longint           record_cycle  [LQ];
    bit               replied       [LQ];
    bit               accepted      [LQ];
    bit [LINE_W-1:0]  line          [LQ];
    bit [2:0]         word          [LQ];
    bit [DATA_W-1:0]  data          [LQ];
    bit               recheck       [LQ];
    longint           alloc_cycle   [LQ];
    longint           ready_cycle   [LQ];
    bit               forced        [LQ];

    longint     head;
    longint     tail;
    longint     next_uid;
    longint     ret_next;
    bit         epoch;
    longint     cycle;

    // GROUPS IN FLIGHT
    longint     group_seq   [$];
    int         group_count [$];
    bit         group_stale [$];
    longint     group_cycle_of [longint];

    // GROUP HELD ON THE PINS WHILE ret_ready IS LOW
    bit         held_group;
    longint     held_seq;
    int         held_count;
    core_in_t   held_offer;

    // REPLAY AND FLUSH STATE
    bit         wait_replay;
    longint     replay_seq;
    bit [DATA_W-1:0] replay_data;
    bit         flush_needed;
    longint     flush_from;

    // RECORDS IN FLIGHT, FOR THEIR REPLIES
    longint     sent_uid [RING][PIPES];

    // FORCED ACTIONS
    longint           forced_records [$];
    bit [LINE_W-1:0]  forced_invs [$];
    longint           forced_flushes [$];

    // OFFER FOR THE NEXT CYCLE
    core_in_t   offer;
    longint     offer_uid [PIPES];
    bit         offer_group;
    longint     offer_group_seq;
    int         offer_group_count;
    bit         offer_flush;
    longint     offer_flush_from;
    bit         offer_from_forced_flush;
    int         offer_forced_records;
    bit         offer_forced_inv;
    bit         last_rst_n;

    // STATISTICS
    int         retired_loads;
    int         records_sent;
    int         invs_sent;
    int         groups_sent;
    int         flushes_sent;
    int         stops_seen;
    int         cancels_seen;
    int         results_seen;
    int         squashes_seen;
    int         refusals_seen;
    int         held_seen;
    int         held_cancels;

    function new(mob_random source);
      rng = source;
      auto_alloc = 0;
      alloc_rate = 4;
      max_live = 128;
      record_pct = 75;
      spread_pattern = 0;
      delay_min = 1;
      delay_max = 4;
      auto_record = 0;
      record_rate = 3;
      auto_retire = 0;
      ret_max = SLOTS;
      full_groups = 0;
      random_group_size = 0;
      record_gap = 5;
      retire_lag = 0;
      retire_limit = -1;
      inv_mode = INV_OFF;
      inv_pct = 0;
      inv_hit_pct = 0;
      flush_pct = 0;
      addr_mode = ADDR_RANDOM;
      hot_sets = 8;
      scale_hot_sets = 0;
      tag_pool = 4;
      quiet = 0;
      retired_loads = 0;
      records_sent = 0;
      invs_sent = 0;
      groups_sent = 0;
      flushes_sent = 0;
      stops_seen = 0;
      cancels_seen = 0;
      results_seen = 0;
      squashes_seen = 0;
      refusals_seen = 0;
      held_seen = 0;
      held_cancels = 0;
      cycle = 0;
      next_uid = 1;
      last_rst_n = 0;
      restart();
    endfunction

    // Everything the core drops when the core domain is reset.
    function void restart();
      for (int i = 0; i < LQ; i++) begin
        live[i] = 0;
        uid[i] = 0;
        seq_of[i] = 0;
        has_record[i] = 0;
        record_sent[i] = 0;
        record_cycle[i] = 0;
        replied[i] = 0;
        accepted[i] = 0;
        line[i] = '0;
        word[i] = '0;
        data[i] = '0;
        recheck[i] = 0;
        alloc_cycle[i] = 0;
        ready_cycle[i] = 0;
        forced[i] = 0;
      end
      for (int s = 0; s < RING; s++)
        for (int p = 0; p < PIPES; p++)
          sent_uid[s][p] = 0;
      head = 0;
      tail = 0;
      ret_next = 0;
      epoch = 0;
      group_seq.delete();
      group_count.delete();
      group_stale.delete();
      group_cycle_of.delete();
      held_group = 0;
      held_seq = 0;
      held_count = 0;
      held_offer = '0;
      wait_replay = 0;
      replay_seq = 0;
      replay_data = '0;
      flush_needed = 0;
      flush_from = 0;
      forced_records.delete();
      forced_invs.delete();
      forced_flushes.delete();
      clear_offer();
    endfunction

    function void clear_offer();
      offer = '0;
      for (int p = 0; p < PIPES; p++)
        offer_uid[p] = 0;
      offer_group = 0;
      offer_group_seq = 0;
      offer_group_count = 0;
      offer_flush = 0;
      offer_flush_from = 0;
      offer_from_forced_flush = 0;
      offer_forced_records = 0;
      offer_forced_inv = 0;
    endfunction

    function int index_of(longint seq);
      return int'(seq % LQ);
    endfunction

    function int live_count();
      return int'(tail - head);
    endfunction

    // ADDRESSES
    function bit [TAG_W-1:0] random_tag();
      return TAG_W'(rng.next());
    endfunction

    function bit [LINE_W-1:0] pick_line(int index);
      int bank, set;
      bit [TAG_W-1:0] tag;
      // Consecutive loads go to different banks, and each set of a window
      // of eight that moves every 64 loads is kept below a full set.
      if (addr_mode == ADDR_SPREAD) begin
        bank = (index * 5 + 3) % BANKS;
        set = rng.below(hot_sets);
        for (int attempt = 0; attempt < 16; attempt++) begin
          int held;
          set = ((index / 64) * hot_sets + rng.below(hot_sets)) % SETS;
          held = 0;
          for (int i = 0; i < LQ; i++)
            if (live[i] && has_record[i] && int'(bank_of(line[i])) == bank && int'(set_of(line[i])) == set)
              held++;
          if (held < WAYS)
            break;
          set = -1;
        end
        if (set < 0)
          $display("ERROR cycle %0d: bench: no set with a free way in bank %0d", cycle, bank);
        return make_line(bank, set < 0 ? 0 : set, random_tag());
      end
      // Scaled hot sets spread the records over BANKS * hot_sets * 3 / WAYS
      // pairs of bank and set, so that sets fill about as often at every
      // WAYS. Three ways keep the two draws of the unscaled pick.
      if (scale_hot_sets && WAYS != 3) begin
        int pair;
        pair = rng.below((BANKS * hot_sets * 3 + WAYS / 2) / WAYS);
        bank = pair % BANKS;
        set = pair / BANKS;
      end else begin
        bank = rng.below(BANKS);
        set = rng.below(hot_sets);
      end
      tag = TAG_W'(64'h2_0000_1000 + 64'(rng.below(tag_pool)) * 64'h1_0000_0405);
      return make_line(bank, set, tag);
    endfunction

    // A line in the set of a live load whose tag matches no live load.
    function bit [LINE_W-1:0] missing_line();
      bit [LINE_W-1:0] candidate;
      int start;
      candidate = pick_line(rng.below(LQ));
      start = rng.below(LQ);
      for (int k = 0; k < LQ; k++)
        if (live[(start + k) % LQ] && has_record[(start + k) % LQ]) begin
          candidate = line[(start + k) % LQ];
          break;
        end
      for (int attempt = 0; attempt < 8; attempt++) begin
        bit clash;
        candidate[LINE_W-1:BANK_W+SET_W] = random_tag();
        clash = 0;
        for (int i = 0; i < LQ; i++)
          if (live[i] && line[i] == candidate)
            clash = 1;
        if (!clash)
          break;
      end
      return candidate;
    endfunction

    // ALLOCATION
    function longint alloc(bit with_record, bit [LINE_W-1:0] address, int delay);
      int index;
      longint seq;
      seq = tail;
      index = index_of(seq);
      if (live[index])
        $display("ERROR cycle %0d: bench: load queue overrun at index %0d", cycle, index);
      live[index] = 1;
      uid[index] = next_uid;
      next_uid++;
      seq_of[index] = seq;
      has_record[index] = with_record;
      record_sent[index] = 0;
      record_cycle[index] = 0;
      replied[index] = 0;
      accepted[index] = 0;
      line[index] = address;
      word[index] = 3'(rng.below(8));
      data[index] = rng.next();
      recheck[index] = 0;
      alloc_cycle[index] = cycle + 1;
      ready_cycle[index] = cycle + 1 + delay;
      forced[index] = 0;
      tail++;
      return seq;
    endfunction

    function longint alloc_line(bit with_record, bit [LINE_W-1:0] address);
      return alloc(with_record, address, 0);
    endfunction

    function longint alloc_plain();
      return alloc(0, pick_line(index_of(tail)), 0);
    endfunction

    function void force_record(longint seq);
      forced[index_of(seq)] = 1;
      forced_records.push_back(seq);
    endfunction

    function void force_inv(bit [LINE_W-1:0] address);
      forced_invs.push_back(address);
    endfunction

    function void force_flush(longint from);
      forced_flushes.push_back(from);
    endfunction

    function string describe(longint seq);
      int index;
      index = index_of(seq);
      return $sformatf("load %0d index %0d: live %b seq %0d record %b sent %b replied %b accepted %b recheck %b ready %0d, head %0d tail %0d next %0d epoch %b replay %b flush %b groups %0d",
                       seq, index, live[index], seq_of[index], has_record[index], record_sent[index],
                       replied[index], accepted[index], recheck[index], ready_cycle[index], head, tail,
                       ret_next, epoch, wait_replay, flush_needed, group_seq.size());
    endfunction

    // A load is gone once it retires or a flush removes it.
    function bit retired(longint seq);
      return seq < head || seq >= tail;
    endfunction

    function bit pending_work();
      return forced_records.size() != 0 || forced_invs.size() != 0 || forced_flushes.size() != 0 ||
             wait_replay || flush_needed || group_seq.size() != 0 || held_group;
    endfunction

    function longint inflight_last();
      longint last;
      last = -1;
      for (int g = 0; g < group_seq.size(); g++)
        if (group_seq[g] + group_count[g] - 1 > last)
          last = group_seq[g] + group_count[g] - 1;
      if (held_group && held_seq + held_count - 1 > last)
        last = held_seq + held_count - 1;
      return last;
    endfunction

    function bit eligible(longint seq, longint at);
      int index;
      index = index_of(seq);
      if (seq >= tail || !live[index] || seq_of[index] != seq)
        return 0;
      if (retire_limit >= 0 && seq >= retire_limit)
        return 0;
      if (at < alloc_cycle[index] + retire_lag)
        return 0;
      if (has_record[index])
        return record_sent[index] && (replied[index] || record_gap < 5) && at >= record_cycle[index] + record_gap;
      return at >= ready_cycle[index];
    endfunction

    function void retire_load(longint seq);
      int index;
      index = index_of(seq);
      if (seq != head || !live[index])
        $display("NOTE cycle %0d: core sees load %0d retire out of order (head %0d)", cycle, seq, head);
      live[index] = 0;
      if (seq >= head)
        head = seq + 1;
      if (ret_next < head)
        ret_next = head;
      retired_loads++;
    endfunction

    // OBSERVE ONE CYCLE
    // Called at the end of each cycle with what was driven and seen in it.
    function void observe(core_in_t in, core_out_t out, longint at);
      cycle = at;
      if (!in.rst_n) begin
        if (last_rst_n)
          restart();
        last_rst_n = 0;
        return;
      end
      last_rst_n = 1;

      // COMMIT TAKEN TRANSFERS
      for (int p = 0; p < PIPES; p++)
        sent_uid[int'(at % RING)][p] = 0;
      if (out.ld_ready) begin
        for (int p = 0; p < PIPES; p++)
          if (offer.ld_valid[p]) begin
            int index;
            index = int'(offer.ld_index[INDEX_W*p +: INDEX_W]);
            if (uid[index] == offer_uid[p]) begin
              record_sent[index] = 1;
              record_cycle[index] = at;
              forced[index] = 0;
            end
            sent_uid[int'(at % RING)][p] = offer_uid[p];
            records_sent++;
          end
        for (int k = 0; k < offer_forced_records; k++)
          void'(forced_records.pop_front());
        if (offer.flush_valid) begin
          for (longint s = offer_flush_from; s < tail; s++)
            live[index_of(s)] = 0;
          tail = offer_flush_from;
          if (ret_next > tail)
            ret_next = tail;
          if (offer_from_forced_flush)
            void'(forced_flushes.pop_front());
          else
            flush_needed = 0;
          flushes_sent++;
        end
      end
      if (out.l2_ready && offer.l2_valid) begin
        invs_sent++;
        if (offer_forced_inv)
          void'(forced_invs.pop_front());
      end
      // A group taken with the old epoch after a stop is cancelled, and
      // its loads are presented again from ret_next.
      if (out.ret_ready && offer_group) begin
        bit stale;
        stale = offer.ret_epoch != epoch;
        group_seq.push_back(offer_group_seq);
        group_count.push_back(offer_group_count);
        group_stale.push_back(stale);
        if (!stale) begin
          group_cycle_of[offer_group_seq] = at;
          ret_next = offer_group_seq + offer_group_count;
        end
        if (held_group && stale)
          held_cancels++;
        groups_sent++;
      end
      if (offer_group && !out.ret_ready) begin
        if (!held_group)
          held_seen++;
        held_group = 1;
        held_seq = offer_group_seq;
        held_count = offer_group_count;
        held_offer = offer;
      end else
        held_group = 0;

      // REPLIES
      for (int p = 0; p < PIPES; p++)
        if (out.ld_reply_valid[p]) begin
          int index;
          index = int'(out.ld_reply_index[INDEX_W*p +: INDEX_W]);
          if (live[index] && uid[index] == sent_uid[int'((at - 4) % RING)][p]) begin
            replied[index] = 1;
            accepted[index] = out.ld_reply_accept[p];
            if (!out.ld_reply_accept[p])
              refusals_seen++;
          end
        end

      // RESPONSES
      if (out.ret_resp_valid && group_seq.size() != 0) begin
        longint first;
        int count;
        bit stale;
        first = group_seq.pop_front();
        count = group_count.pop_front();
        stale = group_stale.pop_front();
        if (out.ret_resp_cancel)
          cancels_seen++;
        if (!stale && !out.ret_resp_cancel) begin
          for (int k = 0; k < int'(out.ret_resp_retired) && k < count; k++)
            retire_load(first + k);
          if (out.ret_resp_stop) begin
            stops_seen++;
            epoch = !epoch;
            ret_next = first + out.ret_resp_retired;
            for (int g = 0; g < group_stale.size(); g++)
              group_stale[g] = 1;
            if (out.ret_resp_retired == 0) begin
              wait_replay = 1;
              replay_seq = first;
              replay_data = data[index_of(first)];
            end
          end
        end
      end

      // REPLAY RESULTS
      if (out.ret_replay_valid) begin
        results_seen++;
        wait_replay = 0;
        for (longint s = replay_seq + 1; s < tail; s++) begin
          int index;
          index = index_of(s);
          if (live[index] && !has_record[index] && ready_cycle[index] <= at)
            recheck[index] = 1;
        end
        if (!out.ret_replay_squash) begin
          retire_load(replay_seq);
          ret_next = replay_seq + 1;
        end else begin
          squashes_seen++;
          flush_needed = 1;
          flush_from = replay_seq;
          ret_next = replay_seq;
        end
      end
    endfunction

    // BUILD THE NEXT CYCLE
    function core_in_t build(bit running);
      longint next;
      longint picked [$];
      int forced_taken;
      next = cycle + 1;
      clear_offer();

      // FLUSH
      if (running && flush_needed && group_seq.size() == 0 && !held_group) begin
        offer_flush = 1;
        offer_flush_from = flush_from;
      end else if (running && forced_flushes.size() != 0 && !flush_needed && !held_group) begin
        offer_flush = 1;
        offer_flush_from = forced_flushes[0];
        offer_from_forced_flush = 1;
      end else if (running && !quiet && flush_pct > 0 && !flush_needed && rng.chance(flush_pct)) begin
        longint low;
        low = ret_next + SLOTS;
        if (inflight_last() + 1 > low)
          low = inflight_last() + 1;
        if (wait_replay && replay_seq + 1 > low)
          low = replay_seq + 1;
        if (low < tail) begin
          offer_flush = 1;
          offer_flush_from = low + rng.below(int'(tail - low));
        end
      end
      if (offer_flush) begin
        offer.flush_valid = 1;
        offer.flush_index = INDEX_W'(offer_flush_from);
        offer.flush_count = COUNT_W'(tail - offer_flush_from);
      end

      // ALLOCATION
      if (auto_alloc && !offer_flush && !flush_needed)
        for (int k = 0; k < alloc_rate; k++) begin
          bit with_record;
          if (live_count() >= max_live || live[index_of(tail)])
            break;
          if (spread_pattern)
            with_record = (tail % SLOTS) != ((tail / SLOTS * 7 + 3) % SLOTS);
          else
            with_record = rng.chance(record_pct);
          void'(alloc(with_record, pick_line(index_of(tail)), rng.range(delay_min, delay_max)));
        end

      // RECORDS
      forced_taken = 0;
      if (!quiet || forced_records.size() != 0) begin
        for (int k = 0; k < forced_records.size() && picked.size() < PIPES; k++) begin
          int index;
          index = index_of(forced_records[k]);
          if (live[index] && seq_of[index] == forced_records[k] && !record_sent[index] && alloc_cycle[index] <= next) begin
            picked.push_back(forced_records[k]);
            forced_taken++;
          end else if (!live[index] || seq_of[index] != forced_records[k] || record_sent[index]) begin
            forced_taken++;
          end else
            break;
        end
        if (forced_taken != forced_records.size() || picked.size() == forced_taken) begin
          if (auto_record && !quiet && forced_records.size() == 0)
            for (longint s = head; s < tail && picked.size() < record_rate; s++) begin
              int index;
              index = index_of(s);
              if (live[index] && has_record[index] && !record_sent[index] && !forced[index] &&
                  next >= ready_cycle[index] && alloc_cycle[index] < next)
                picked.push_back(s);
            end
        end
        offer_forced_records = forced_taken;
      end
      picked.sort();
      for (int p = 0; p < picked.size(); p++) begin
        int index;
        index = index_of(picked[p]);
        offer.ld_valid[p] = 1;
        offer.ld_line[LINE_W*p +: LINE_W] = line[index];
        offer.ld_index[INDEX_W*p +: INDEX_W] = INDEX_W'(index);
        offer_uid[p] = uid[index];
      end
      for (int p = picked.size(); p < PIPES; p++) begin
        offer.ld_line[LINE_W*p +: LINE_W] = LINE_W'(rng.next());
        offer.ld_index[INDEX_W*p +: INDEX_W] = INDEX_W'(rng.next());
      end

      // RETIREMENT GROUP
      // A group may go beside a flush that does not cover it, but never
      // beside the flush that follows a squash. A group not taken stays on
      // the pins unchanged, whatever happened since it was presented.
      if (held_group) begin
        offer_group = 1;
        offer_group_seq = held_seq;
        offer_group_count = held_count;
        offer.ret_valid = 1;
        offer.ret_epoch = held_offer.ret_epoch;
        offer.ret_count = held_offer.ret_count;
        offer.ret_index = held_offer.ret_index;
        offer.ret_recheck = held_offer.ret_recheck;
        offer.ret_addr = held_offer.ret_addr;
        offer.ret_data = held_offer.ret_data;
      end else if (auto_retire && !quiet && !wait_replay && !flush_needed) begin
        int available;
        int size;
        available = 0;
        while (available < ret_max && eligible(ret_next + available, next) &&
               !(offer_flush && ret_next + available >= offer_flush_from))
          available++;
        size = available;
        if (random_group_size && available > 1)
          size = rng.range(1, available);
        if (full_groups && available < SLOTS)
          size = 0;
        if (size > 0) begin
          offer_group = 1;
          offer_group_seq = ret_next;
          offer_group_count = size;
          offer.ret_valid = 1;
          offer.ret_epoch = epoch;
          offer.ret_count = 3'(size);
          for (int k = 0; k < SLOTS; k++) begin
            int index;
            index = index_of(ret_next + k);
            offer.ret_index[INDEX_W*k +: INDEX_W] = INDEX_W'(index);
            offer.ret_recheck[k] = (k < size) ? recheck[index] : rng.next() % 2 == 0;
          end
          offer.ret_addr = {line[index_of(ret_next)], word[index_of(ret_next)]};
          offer.ret_data = data[index_of(ret_next)];
        end
      end
      if (!offer_group) begin
        offer.ret_epoch = 1'(rng.next());
        offer.ret_count = 3'(rng.next());
        offer.ret_index = (SLOTS*INDEX_W)'(rng.next());
        offer.ret_addr = WORD_ADDR_W'(rng.next());
        offer.ret_data = rng.next();
      end

      // INVALIDATION
      if (forced_invs.size() != 0) begin
        offer.l2_valid = 1;
        offer.l2_line = forced_invs[0];
        offer_forced_inv = 1;
      end else if (!quiet && inv_mode != INV_OFF && rng.chance(inv_pct)) begin
        offer.l2_valid = 1;
        if (inv_mode == INV_MISS)
          offer.l2_line = missing_line();
        else if (rng.chance(inv_hit_pct)) begin
          int start;
          offer.l2_line = pick_line(rng.below(LQ));
          start = rng.below(LQ);
          for (int k = 0; k < LQ; k++)
            if (live[(start + k) % LQ] && has_record[(start + k) % LQ]) begin
              offer.l2_line = line[(start + k) % LQ];
              break;
            end
        end else
          offer.l2_line = pick_line(rng.below(LQ));
      end else
        offer.l2_line = LINE_W'(rng.next());
      if (!offer.flush_valid) begin
        offer.flush_index = INDEX_W'(rng.next());
        offer.flush_count = COUNT_W'(rng.next());
      end
      return offer;
    endfunction
  endclass

  // L1D
  // Answers each replay read once, a set number of cycles after it is taken,
  // and drops an outstanding read when rst_n asserts.
  class mob_l1d;
    mob_random rng;
    int         ready_pct;
    int         latency_min;
    int         latency_max;
    int         match_pct;
    bit         forced_match [$];
    int         forced_latency [$];
    int         ready_low_cycles;     // ready held low this long once a request is seen
    bit         busy;
    longint     answer_cycle;
    bit [DATA_W-1:0] answer_data;
    bit [DATA_W-1:0] expected_data;
    bit         request_seen;
    int         hold;
    longint     cycle;
    int         reads;

    function new(mob_random source);
      rng = source;
      ready_pct = 100;
      latency_min = 1;
      latency_max = 4;
      match_pct = 70;
      ready_low_cycles = 0;
      busy = 0;
      answer_cycle = 0;
      answer_data = '0;
      expected_data = '0;
      request_seen = 0;
      hold = 0;
      cycle = 0;
      reads = 0;
    endfunction

    function void cancel();
      busy = 0;
      request_seen = 0;
      hold = 0;
    endfunction

    function void observe(core_in_t in, core_out_t out, longint at);
      cycle = at;
      if (!in.rst_n) begin
        cancel();
        return;
      end
      if (in.l1d_resp_valid)
        busy = 0;
      if (out.l1d_req_valid && !request_seen) begin
        request_seen = 1;
        hold = ready_low_cycles;
      end
      if (out.l1d_req_valid && in.l1d_req_ready && !busy) begin
        int latency;
        bit match;
        latency = forced_latency.size() != 0 ? forced_latency.pop_front() : rng.range(latency_min, latency_max);
        match = forced_match.size() != 0 ? forced_match.pop_front() : rng.chance(match_pct);
        if (latency < 1)
          latency = 1;
        busy = 1;
        request_seen = 0;
        answer_cycle = at + latency;
        answer_data = match ? expected_data : expected_data ^ (64'h1 << rng.below(DATA_W));
        reads++;
      end
    endfunction

    function void build(core_in_t offer_in, output logic req_ready, output logic resp_valid, output logic [DATA_W-1:0] resp_data);
      longint next;
      next = cycle + 1;
      if (!offer_in.rst_n)
        cancel();
      if (ready_low_cycles > 0) begin
        req_ready = request_seen && hold == 0;
        if (hold > 0)
          hold--;
      end else
        req_ready = rng.chance(ready_pct);
      resp_valid = busy && next == answer_cycle;
      resp_data = resp_valid ? answer_data : rng.next();
    endfunction
  endclass

  // SCENARIO FILES
  // Plays one scenario of tests/cases at the ports and checks the outputs
  // that it names. Cycle 0 is the first cycle with all readies high after
  // the scenario's own reset, and each wait line starts a new count.
  typedef enum int {ACT_DRIVE, ACT_HOLD, ACT_EXPECT, ACT_L1D, ACT_RESET} scenario_action_t;

  class scenario_line;
    int                       number;             // line in the file
    int                       segment;
    int                       at;
    scenario_action_t         action;
    string                    ports [$];
    int                       lanes [$];           // -1 for the whole port
    logic [127:0]             values [$];
    logic [WORD_ADDR_W-1:0]   word_addr [$];
    logic [DATA_W-1:0]        word_data [$];
    int                       reset_cycles;
  endclass

  localparam int SCENARIO_RESET = 40;             // rst_n cycles before cycle 0, 44 ns at 900 MHz
  localparam int SCENARIO_WAIT_LIMIT = 400;

  class mob_scenario;
    string            path;
    int               errors;
    scenario_line     lines [$];
    string            wait_port [$];               // by segment; segment 0 waits for the readies
    int               wait_lane [$];
    int               last_at [$];

    // PLAYER STATE
    bit               active;
    bit               finished;
    int               segment;
    bit               waiting;
    longint           segment_start;
    longint           start_cycle;
    longint           wait_since;
    bit               reset_active;
    longint           reset_release;
    bit               holding;
    core_in_t         held;
    scenario_line     expects [$];
    longint           expect_cycle;
    bit [DATA_W-1:0]  words [bit [WORD_ADDR_W-1:0]];
    bit               read_busy;
    longint           read_answer;
    bit [WORD_ADDR_W-1:0] read_addr;
    int               reads;
    int               checked;

    function new();
      errors = 0;
      reads = 0;
      checked = 0;
      path = "";
      active = 0;
      finished = 0;
      segment = 0;
      waiting = 0;
      segment_start = 0;
      start_cycle = 0;
      wait_since = 0;
      reset_active = 0;
      reset_release = 0;
      holding = 0;
      held = '0;
      expect_cycle = 0;
      read_busy = 0;
      read_answer = 0;
      read_addr = '0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR %s", text);
    endfunction

    // PORT TABLE
    // Width of one lane and the number of lanes; 0 for an unknown name.
    function int port_shape(string name, output int lane_count, output bit is_input);
      is_input = 1;
      lane_count = 1;
      case (name)
        "ld_valid":          begin lane_count = PIPES; return 1; end
        "ld_line":           begin lane_count = PIPES; return LINE_W; end
        "ld_index":          begin lane_count = PIPES; return INDEX_W; end
        "ret_valid":         return 1;
        "ret_epoch":         return 1;
        "ret_count":         return 3;
        "ret_index":         begin lane_count = SLOTS; return INDEX_W; end
        "ret_recheck":       begin lane_count = SLOTS; return 1; end
        "ret_addr":          return WORD_ADDR_W;
        "ret_data":          return DATA_W;
        "flush_valid":       return 1;
        "flush_index":       return INDEX_W;
        "flush_count":       return COUNT_W;
        "l2_valid":          return 1;
        "l2_line":           return LINE_W;
        default: ;
      endcase
      is_input = 0;
      case (name)
        "ld_ready":          return 1;
        "ld_reply_valid":    begin lane_count = PIPES; return 1; end
        "ld_reply_accept":   begin lane_count = PIPES; return 1; end
        "ld_reply_index":    begin lane_count = PIPES; return INDEX_W; end
        "l1d_req_valid":     return 1;
        "l1d_req_addr":      return WORD_ADDR_W;
        "ret_ready":         return 1;
        "ret_resp_valid":    return 1;
        "ret_resp_cancel":   return 1;
        "ret_resp_retired":  return 3;
        "ret_resp_stop":     return 1;
        "ret_replay_valid":  return 1;
        "ret_replay_squash": return 1;
        "ret_replay_index":  return INDEX_W;
        "l2_ready":          return 1;
        default: ;
      endcase
      return 0;
    endfunction

    function logic [127:0] read_input(core_in_t in, string name);
      case (name)
        "ld_valid":    return 128'(in.ld_valid);
        "ld_line":     return 128'(in.ld_line);
        "ld_index":    return 128'(in.ld_index);
        "ret_valid":   return 128'(in.ret_valid);
        "ret_epoch":   return 128'(in.ret_epoch);
        "ret_count":   return 128'(in.ret_count);
        "ret_index":   return 128'(in.ret_index);
        "ret_recheck": return 128'(in.ret_recheck);
        "ret_addr":    return 128'(in.ret_addr);
        "ret_data":    return 128'(in.ret_data);
        "flush_valid": return 128'(in.flush_valid);
        "flush_index": return 128'(in.flush_index);
        "flush_count": return 128'(in.flush_count);
        "l2_valid":    return 128'(in.l2_valid);
        "l2_line":     return 128'(in.l2_line);
        default:       return '0;
      endcase
    endfunction

    function void write_input(inout core_in_t in, input string name, input logic [127:0] value);
      case (name)
        "ld_valid":    in.ld_valid = PIPES'(value);
        "ld_line":     in.ld_line = (PIPES*LINE_W)'(value);
        "ld_index":    in.ld_index = (PIPES*INDEX_W)'(value);
        "ret_valid":   in.ret_valid = value[0];
        "ret_epoch":   in.ret_epoch = value[0];
        "ret_count":   in.ret_count = 3'(value);
        "ret_index":   in.ret_index = (SLOTS*INDEX_W)'(value);
        "ret_recheck": in.ret_recheck = SLOTS'(value);
        "ret_addr":    in.ret_addr = WORD_ADDR_W'(value);
        "ret_data":    in.ret_data = DATA_W'(value);
        "flush_valid": in.flush_valid = value[0];
        "flush_index": in.flush_index = INDEX_W'(value);
        "flush_count": in.flush_count = COUNT_W'(value);
        "l2_valid":    in.l2_valid = value[0];
        "l2_line":     in.l2_line = LINE_W'(value);
        default: ;
      endcase
    endfunction

    function logic [127:0] read_output(core_out_t out, string name);
      case (name)
        "ld_ready":          return 128'(out.ld_ready);
        "ld_reply_valid":    return 128'(out.ld_reply_valid);
        "ld_reply_accept":   return 128'(out.ld_reply_accept);
        "ld_reply_index":    return 128'(out.ld_reply_index);
        "l1d_req_valid":     return 128'(out.l1d_req_valid);
        "l1d_req_addr":      return 128'(out.l1d_req_addr);
        "ret_ready":         return 128'(out.ret_ready);
        "ret_resp_valid":    return 128'(out.ret_resp_valid);
        "ret_resp_cancel":   return 128'(out.ret_resp_cancel);
        "ret_resp_retired":  return 128'(out.ret_resp_retired);
        "ret_resp_stop":     return 128'(out.ret_resp_stop);
        "ret_replay_valid":  return 128'(out.ret_replay_valid);
        "ret_replay_squash": return 128'(out.ret_replay_squash);
        "ret_replay_index":  return 128'(out.ret_replay_index);
        "l2_ready":          return 128'(out.l2_ready);
        default:             return '0;
      endcase
    endfunction

    function logic [127:0] lane_value(logic [127:0] whole, int width, int lane);
      logic [127:0] mask;
      mask = (128'(1) << width) - 1;
      if (lane < 0)
        return whole;
      return (whole >> (width * lane)) & mask;
    endfunction

    function void set_lane(inout core_in_t in, input string name, input int lane, input logic [127:0] value);
      logic [127:0] whole;
      logic [127:0] mask;
      int width, lane_count;
      bit is_input;
      if (lane < 0) begin
        write_input(in, name, value);
        return;
      end
      width = port_shape(name, lane_count, is_input);
      mask = ((128'(1) << width) - 1) << (width * lane);
      whole = read_input(in, name);
      whole = (whole & ~mask) | ((value << (width * lane)) & mask);
      write_input(in, name, whole);
    endfunction

    // PARSING
    function bit is_space(byte c);
      return c == " " || c == "\t" || c == "\n" || c == "\r";
    endfunction

    function void split(string text, output string tokens [$]);
      string token;
      tokens.delete();
      token = "";
      for (int i = 0; i < text.len(); i++) begin
        if (is_space(text[i])) begin
          if (token.len() != 0)
            tokens.push_back(token);
          token = "";
        end else
          token = {token, text.substr(i, i)};
      end
      if (token.len() != 0)
        tokens.push_back(token);
    endfunction

    // Decimal, or hexadecimal with 0x; nothing else on the token.
    function bit parse_number(string text, output logic [127:0] value);
      int count;
      value = '0;
      if (text.len() > 2 && text.substr(0, 1) == "0x") begin
        if (text.len() > 34)
          return 0;
        for (int i = 2; i < text.len(); i++)
          if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
                (text[i] >= "A" && text[i] <= "F")))
            return 0;
        count = $sscanf(text.substr(2, text.len() - 1), "%h", value);
        return count == 1;
      end
      if (text.len() == 0 || text.len() > 18)
        return 0;
      for (int i = 0; i < text.len(); i++)
        if (!(text[i] >= "0" && text[i] <= "9"))
          return 0;
      count = $sscanf(text, "%d", value);
      return count == 1;
    endfunction

    // PORT or PORT[n]
    function bit parse_port(string text, output string name, output int lane);
      int open;
      logic [127:0] number;
      open = -1;
      lane = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == "[" && open < 0)
          open = i;
      if (open < 0) begin
        name = text;
        return text.len() != 0;
      end
      if (open == 0 || text[text.len() - 1] != "]" || open + 2 > text.len() - 1)
        return 0;
      name = text.substr(0, open - 1);
      if (!parse_number(text.substr(open + 1, text.len() - 2), number) || number > 15)
        return 0;
      lane = int'(number);
      return 1;
    endfunction

    function bit parse_field(string text, output string left, output string right);
      int equals;
      equals = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == "=" && equals < 0)
          equals = i;
      if (equals <= 0 || equals == text.len() - 1)
        return 0;
      left = text.substr(0, equals - 1);
      right = text.substr(equals + 1, text.len() - 1);
      return 1;
    endfunction

    function bit parse_line(string text, int number, int segment, output scenario_line item);
      string tokens [$];
      logic [127:0] value;
      split(text, tokens);
      item = new();
      item.number = number;
      item.segment = segment;
      if (!parse_number(tokens[0], value) || tokens[0].substr(0, 1) == "0x" || value > 100000)
        return 0;
      item.at = int'(value);
      if (tokens.size() < 3)
        return 0;
      case (tokens[1])
        "drive":  item.action = ACT_DRIVE;
        "hold":   item.action = ACT_HOLD;
        "expect": item.action = ACT_EXPECT;
        "l1d":    item.action = ACT_L1D;
        "reset":  item.action = ACT_RESET;
        default:  return 0;
      endcase
      if (item.action == ACT_RESET) begin
        if (tokens.size() != 3 || !parse_number(tokens[2], value) || value == 0 || value > 10000)
          return 0;
        item.reset_cycles = int'(value);
        return 1;
      end
      for (int k = 2; k < tokens.size(); k++) begin
        string left, right, name;
        int lane, width, lane_count;
        bit is_input;
        logic [127:0] address;
        if (!parse_field(tokens[k], left, right))
          return 0;
        if (item.action == ACT_L1D) begin
          if (!parse_number(left, address) || !parse_number(right, value))
            return 0;
          if ((address >> WORD_ADDR_W) != 0 || (value >> DATA_W) != 0)
            return 0;
          item.word_addr.push_back(WORD_ADDR_W'(address));
          item.word_data.push_back(DATA_W'(value));
          continue;
        end
        if (!parse_port(left, name, lane) || !parse_number(right, value))
          return 0;
        width = port_shape(name, lane_count, is_input);
        if (width == 0 || (lane >= 0 && (lane_count == 1 || lane >= lane_count)))
          return 0;
        if (is_input != (item.action != ACT_EXPECT))
          return 0;
        if (item.action == ACT_HOLD && name.substr(0, 3) != "ret_")
          return 0;
        if ((value >> (lane < 0 ? width * lane_count : width)) != 0)
          return 0;
        item.ports.push_back(name);
        item.lanes.push_back(lane);
        item.values.push_back(value);
      end
      return 1;
    endfunction

    // Reads the file whole; returns 0 if it cannot be read or a line does not parse.
    function bit load(string file_path);
      int fd;
      int number;
      bit ok;
      string text;
      path = file_path;
      lines.delete();
      wait_port.delete();
      wait_lane.delete();
      last_at.delete();
      wait_port.push_back("");
      wait_lane.push_back(-1);
      last_at.push_back(-1);
      fd = $fopen(file_path, "r");
      if (fd == 0) begin
        fail($sformatf("%s: cannot be opened", file_path));
        return 0;
      end
      ok = 1;
      number = 0;
      while (!$feof(fd)) begin
        string content;
        string tokens [$];
        int hash;
        text = "";
        if ($fgets(text, fd) == 0)
          break;
        number++;
        hash = -1;
        for (int i = 0; i < text.len(); i++)
          if (text[i] == "#" && hash < 0)
            hash = i;
        content = hash < 0 ? text : (hash == 0 ? "" : text.substr(0, hash - 1));
        while (content.len() != 0 && is_space(content[content.len() - 1]))
          content = content.substr(0, content.len() - 2);
        split(content, tokens);
        if (tokens.size() == 0)
          continue;
        if (tokens[0] == "wait") begin
          string name;
          int lane, width, lane_count;
          bit is_input;
          if (tokens.size() != 2 || !parse_port(tokens[1], name, lane)) begin
            fail($sformatf("%s line %0d does not parse: %s", file_path, number, content));
            ok = 0;
            continue;
          end
          width = port_shape(name, lane_count, is_input);
          if (width != 1 || is_input || (lane >= 0 && lane >= lane_count) || (lane < 0 && lane_count != 1)) begin
            fail($sformatf("%s line %0d waits for %s, which is not a one-bit output", file_path, number, tokens[1]));
            ok = 0;
            continue;
          end
          wait_port.push_back(name);
          wait_lane.push_back(lane);
          last_at.push_back(-1);
        end else begin
          scenario_line item;
          if (!parse_line(content, number, wait_port.size() - 1, item)) begin
            fail($sformatf("%s line %0d does not parse: %s", file_path, number, content));
            ok = 0;
            continue;
          end
          lines.push_back(item);
          if (item.at > last_at[item.segment])
            last_at[item.segment] = item.at;
        end
      end
      $fclose(fd);
      if (ok && lines.size() == 0) begin
        fail($sformatf("%s holds no scenario lines", file_path));
        ok = 0;
      end
      return ok;
    endfunction

    // PLAYING
    function void start(longint cycle);
      active = 1;
      finished = 0;
      segment = 0;
      waiting = 1;
      wait_since = cycle + SCENARIO_RESET;
      segment_start = 0;
      reset_active = 1;
      reset_release = cycle + SCENARIO_RESET;
      holding = 0;
      held = '0;
      expects.delete();
      words.delete();
      read_busy = 0;
    endfunction

    function string where_text(scenario_line item, longint cycle);
      return $sformatf("%s line %0d (segment %0d cycle %0d, bench cycle %0d)", path, item.number, item.segment,
                       item.at, cycle);
    endfunction

    // Inputs for this cycle. The waits read the outputs a quarter period after
    // the edge, where they already hold this cycle's values, so that an input
    // can be driven in the first cycle in which a port is 1.
    function void build(longint cycle, core_out_t now, output logic rst_n, output core_in_t in,
                        output logic req_ready, output logic resp_valid, output logic [DATA_W-1:0] resp_data);
      scenario_line driven [$];
      in = '0;
      expects.delete();
      expect_cycle = cycle;
      if (reset_active && cycle >= reset_release)
        reset_active = 0;
      if (active && !finished && waiting && !reset_active && cycle >= wait_since) begin
        bit seen;
        if (segment == 0)
          seen = now.ld_ready === 1'b1 && now.l2_ready === 1'b1 && now.ret_ready === 1'b1;
        else
          seen = lane_value(read_output(now, wait_port[segment]), 1, wait_lane[segment]) === 128'(1);
        if (seen) begin
          waiting = 0;
          segment_start = cycle;
          if (segment == 0)
            start_cycle = cycle;
        end
      end
      if (active && !finished && waiting && cycle > wait_since + SCENARIO_WAIT_LIMIT) begin
        fail($sformatf("%s: %s never 1 within %0d cycles (segment %0d, bench cycle %0d)", path,
                       segment == 0 ? "the readies" : wait_port[segment], SCENARIO_WAIT_LIMIT, segment, cycle));
        finished = 1;
      end

      // LINES OF THIS CYCLE
      if (active && !finished && !waiting) begin
        longint at;
        at = cycle - segment_start;
        foreach (lines[k])
          if (lines[k].segment == segment && lines[k].at == at) begin
            scenario_line item;
            item = lines[k];
            case (item.action)
              ACT_DRIVE:
                driven.push_back(item);
              ACT_HOLD: begin
                if (holding)
                  fail($sformatf("%s: a second group held before the first is taken", where_text(item, cycle)));
                held = '0;
                foreach (item.ports[f])
                  set_lane(held, item.ports[f], item.lanes[f], item.values[f]);
                holding = 1;
              end
              ACT_EXPECT:
                expects.push_back(item);
              ACT_L1D:
                foreach (item.word_addr[f])
                  words[item.word_addr[f]] = item.word_data[f];
              ACT_RESET: begin
                reset_active = 1;
                reset_release = cycle + item.reset_cycles;
              end
              default: ;
            endcase
          end
        if (at >= last_at[segment]) begin
          segment++;
          if (segment >= wait_port.size())
            finished = 1;
          else begin
            waiting = 1;
            wait_since = cycle + 1;
          end
        end
      end

      // INPUTS
      if (holding) begin
        in.ret_valid = held.ret_valid;
        in.ret_epoch = held.ret_epoch;
        in.ret_count = held.ret_count;
        in.ret_index = held.ret_index;
        in.ret_recheck = held.ret_recheck;
        in.ret_addr = held.ret_addr;
        in.ret_data = held.ret_data;
      end
      foreach (driven[k])
        foreach (driven[k].ports[f])
          set_lane(in, driven[k].ports[f], driven[k].lanes[f], driven[k].values[f]);
      rst_n = !reset_active;
      in.rst_n = rst_n;
      if (!rst_n) begin
        holding = 0;
        read_busy = 0;
      end

      // L1D
      req_ready = 1;
      resp_valid = rst_n && read_busy && cycle == read_answer;
      resp_data = '0;
      if (resp_valid) begin
        if (words.exists(read_addr))
          resp_data = words[read_addr];
        else
          fail($sformatf("%s: L1D read of word %h, which the scenario gives no data for (bench cycle %0d)",
                         path, read_addr, cycle));
      end
    endfunction

    function void observe(core_in_t in, core_out_t out, longint cycle);
      if (cycle != expect_cycle)
        expects.delete();
      foreach (expects[k]) begin
        scenario_line item;
        item = expects[k];
        foreach (item.ports[f]) begin
          logic [127:0] got;
          int width, lane_count;
          bit is_input;
          width = port_shape(item.ports[f], lane_count, is_input);
          got = lane_value(read_output(out, item.ports[f]), width, item.lanes[f]);
          checked++;
          if (got !== item.values[f])
            fail($sformatf("%s: %s%s is %0h, expected %0h", where_text(item, cycle), item.ports[f],
                           item.lanes[f] < 0 ? "" : $sformatf("[%0d]", item.lanes[f]), got, item.values[f]));
        end
      end
      expects.delete();
      if (!in.rst_n) begin
        read_busy = 0;
        holding = 0;
        return;
      end
      if (holding && in.ret_valid && out.ret_ready === 1'b1)
        holding = 0;
      if (read_busy && cycle == read_answer)
        read_busy = 0;
      if (out.l1d_req_valid === 1'b1 && in.l1d_req_ready) begin
        read_busy = 1;
        read_answer = cycle + 1;
        read_addr = out.l1d_req_addr;
        reads++;
      end
    endfunction
  endclass

endpackage
