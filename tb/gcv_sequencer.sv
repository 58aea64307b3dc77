// -----------------------------------------------------------------------------
// gcv_sequencer.sv  Test sequences of the top-level testbench
// -----------------------------------------------------------------------------

package gcv_sequencer;

  import gcv_tb_pkg::*;

  // The sequences are class methods, so each is compiled once rather than
  // inlined at every call.
  class sequencer;

    int           notices_pushed;
    logic [29:0]  next_base;
    logic [22:0]  next_region;
    bit           touched[int unsigned];
    logic [31:0]  victim_lbas[$];
    logic [22:0]  regions[$];
    logic [31:0]  plan_lbas[$];
    int           plan_first[$];
    int           plan_size[$];
    logic [29:0]  plan_base[$];
    int           caught_answered;
    int           caught_dropped;
    int           first_served;
    int           first_dropped;
    bit           inject_known[9];
    logic [31:0]  inject_value[9];

    function new();
      notices_pushed = 0;
      touched.delete();
      victim_lbas.delete();
      regions.delete();
      foreach (inject_known[node]) inject_known[node] = 0;
      caught_answered = 0;
      caught_dropped = 0;
      first_served = 0;
      first_dropped = 0;
      next_base = 30'h0100_0000 + 30'($urandom_range(1 << 20, 0));
      next_region = 23'h01_0000 + 23'({$urandom_range(1023, 0), 6'd0});
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    // A reset edge that falls on a clock edge would race it, so it is moved
    // a picosecond on
    task automatic random_phase();
      #($urandom_range(739, 1) * 1ps);
      off_edge();
    endtask

    task automatic off_edge();
      longint now;
      now = longint'($realtime / 1ps);
      while (now % clk_half_ps == 0 || (now - ring_offset_ps) % (RING_HIGH_PS + RING_LOW_PS) == 0 ||
             (now - ring_offset_ps) % (RING_HIGH_PS + RING_LOW_PS) == RING_HIGH_PS) begin
        #1ps;
        now++;
      end
    endtask

    task automatic hold_reset(input int clk_cycles, input int ring_cycles);
      fork
        repeat (clk_cycles) @(posedge bench_clk);
        repeat (ring_cycles) @(posedge bench_ring_clk);
      join
      #20ps;
      off_edge();
    endtask

    task automatic core_reset();
      random_phase();
      bench_rst_n = 0;
      hold_reset(CORE_RESET_CLK_CYCLES, CORE_RESET_RING_CYCLES);
      bench_rst_n = 1;
      map_base = '0;
      touched.delete();
    endtask

    task automatic ring_reset();
      random_phase();
      bench_ring_rst_n = 0;
      hold_reset(RING_RESET_CLK_CYCLES, RING_RESET_RING_CYCLES);
      bench_ring_rst_n = 1;
    endtask

    task automatic both_resets();
      bench_rst_n = 0;
      bench_ring_rst_n = 0;
      hold_reset((CORE_RESET_CLK_CYCLES > RING_RESET_CLK_CYCLES) ? CORE_RESET_CLK_CYCLES : RING_RESET_CLK_CYCLES,
                 (CORE_RESET_RING_CYCLES > RING_RESET_RING_CYCLES) ? CORE_RESET_RING_CYCLES : RING_RESET_RING_CYCLES);
      bench_rst_n = 1;
      bench_ring_rst_n = 1;
      map_base = '0;
      touched.delete();
    endtask

    // First ring cycle from which requests are served after a reset
    task automatic wait_release();
      repeat (RING_RELEASE_CYCLES - 1) @(posedge bench_ring_clk);
      @(negedge bench_ring_clk);
    endtask

    // =========================================================================
    // Ring accesses
    // =========================================================================

    task automatic ring_access(input logic [43:0] request, output logic [43:0] response, output bit answered);
      ring_response_done = 0;
      ring_request_frame = request;
      ring_request_pending = 1;
      do @(posedge bench_ring_clk); while (!ring_response_done);
      answered = ring_response_valid;
      response = ring_response_frame;
    endtask

    task automatic ring_read(input int node, input int register, output logic [31:0] data);
      logic [43:0] response;
      bit          answered;
      ring_access(frame(CMD_READ, node, register, $urandom), response, answered);
      data = response[31:0];
      if (!answered) begin
        fail($sformatf("ring read of node %0d register %0d not answered", node, register));
      end else if (response[43:32] !== {CMD_READ_RESP, 4'(node), 6'(register)}) begin
        fail($sformatf("ring read of node %0d register %0d answered by frame %h", node, register, response));
      end
    endtask

    task automatic ring_write(input int node, input int register, input logic [31:0] data);
      logic [43:0] response;
      bit          answered;
      ring_access(frame(CMD_WRITE, node, register, data), response, answered);
      if (!answered) begin
        fail($sformatf("ring write of node %0d register %0d not answered", node, register));
      end else if (response !== frame(CMD_WRITE_RESP, node, register, data)) begin
        fail($sformatf("ring write of node %0d register %0d data %h answered by frame %h", node, register, data, response));
      end
    endtask

    task automatic expect_register(input int node, input int register, input logic [31:0] value, input string name);
      logic [31:0] data;
      ring_read(node, register, data);
      if (data !== value) begin
        fail($sformatf("node %0d %s reads %0d (%h), expected %0d (%h)", node, name, data, data, value, value));
      end
    endtask

    task automatic set_map_base(input logic [39:0] address);
      ring_write(0, REG_MAP_BASE_LO, address[31:0]);
      ring_write(0, REG_MAP_BASE_HI, {24'd0, address[39:32]});
      map_base = {address[39:8], 8'h00};
    endtask

    task automatic check_head_counters();
      expect_register(0, REG_BEATS_IN, beats_accepted, "BEATS_IN");
      expect_register(0, REG_PAIRS_OUT, pairs_sent, "PAIRS_OUT");
      expect_register(0, REG_NOTICES, notices_accepted, "NOTICES");
      expect_register(0, REG_FETCHES, bursts_requested, "FETCHES");
      expect_register(0, REG_RRESP_ERRORS, rresp_error_beats, "RRESP_ERRORS");
      expect_register(0, REG_VICTIMS, victims_sent, "VICTIMS");
    endtask

    // Every lookup is counted once at its compare, as a hit, a miss or a join
    task automatic check_bank_counters(input bit fill_errors_exact);
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] joins;
      logic [31:0] stale;
      logic [31:0] data;
      int          totals[4];
      foreach (totals[index]) totals[index] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(bank + 1, REG_HITS, hits);
        ring_read(bank + 1, REG_MISSES, misses);
        ring_read(bank + 1, REG_JOINS, joins);
        totals[0] += hits;
        totals[1] += misses;
        totals[2] += joins;
        if (hits + misses + joins !== 32'(lookups_by_bank[bank])) begin
          fail($sformatf("bank %0d: HITS %0d + MISSES %0d + JOINS %0d, expected %0d lookups",
                         bank, hits, misses, joins, lookups_by_bank[bank]));
        end
        expect_register(bank + 1, REG_BANK_NOTICES, notices_by_bank[bank], "NOTICES");
        ring_read(bank + 1, REG_STALE, stale);
        totals[3] += stale;
        if (stale > 32'(notices_by_bank[bank])) begin
          fail($sformatf("bank %0d: STALE %0d exceeds NOTICES %0d", bank, stale, notices_by_bank[bank]));
        end
        if (fill_errors_exact) begin
          expect_register(bank + 1, REG_FILL_ERRORS, error_pairs_by_bank[bank], "FILL_ERRORS");
        end
      end
      $display("FIGURE bank_hits %0d", totals[0]);
      $display("FIGURE bank_misses %0d", totals[1]);
      $display("FIGURE bank_joins %0d", totals[2]);
      $display("FIGURE bank_stale %0d", totals[3]);
    endtask

    // =========================================================================
    // Traffic
    // =========================================================================

    function automatic logic [29:0] take_base(input int pages);
      logic [29:0] base;
      base = next_base;
      next_base = next_base + 30'(pages + 64 + $urandom_range(255, 0));
      return base;
    endfunction

    // Fresh regions, first one aligned so that count regions cover the sets evenly
    function automatic logic [22:0] take_regions(input int count);
      logic [22:0] first;
      first = {next_region[22:4] + 19'd1, 4'd0};
      next_region = first + 23'(count);
      return first;
    endfunction

    function automatic logic [31:0] region_lba(input logic [22:0] region, input int offset);
      return {region, 9'(offset)};
    endfunction

    // A map write to a region that the block may hold goes with a notice
    function automatic void set_map(input logic [31:0] lba, input logic [31:0] word);
      int      version;
      notice_t notice;
      if (touched.exists(int'(segment_of(lba)))) begin
        version = map_write(lba, word, 0);
        notice.lba = lba;
        notice.version = version;
        notice.gap = 0;
        notice_queue.push_back(notice);
        notices_pushed++;
      end else begin
        version = map_write(lba, word, 1);
      end
    endfunction

    function automatic void push_notice(input logic [31:0] lba, input int version, input int gap);
      notice_t notice;
      notice.lba = lba;
      notice.version = version;
      notice.gap = gap;
      notice_queue.push_back(notice);
      notices_pushed++;
    endfunction

    // Makes a share of the victim's pages live for base
    function automatic void make_live(input logic [29:0] base, input int percent);
      for (int page = 0; page < victim_lbas.size(); page++) begin
        if (victim_lbas[page] != UNWRITTEN && $urandom_range(99, 0) < percent) begin
          set_map(victim_lbas[page], {2'($urandom), base + 30'(page)});
        end
      end
    endfunction

    // Queues victim_lbas as one victim. Beats after the first carry junk on
    // tuser, which the block must ignore.
    function automatic void push_victim(input logic [29:0] base, input bit measure, input int gap_max, input bit gated);
      beat_t beat;
      int    beats;
      beats = victim_lbas.size() / 8;
      for (int index = 0; index < beats; index++) begin
        for (int slot = 0; slot < 8; slot++) begin
          beat.data[32 * slot +: 32] = victim_lbas[8 * index + slot];
        end
        beat.last = (index == beats - 1);
        beat.user = (index == 0) ? {2'($urandom), base} : $urandom;
        beat.measure = measure;
        beat.gap = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
        beat.notices_before = gated ? notices_pushed + fetch_notices_pushed : 0;
        summary_queue.push_back(beat);
      end
      foreach (victim_lbas[page]) begin
        if (victim_lbas[page] != UNWRITTEN) touched[int'(segment_of(victim_lbas[page]))] = 1;
      end
      victim_lbas.delete();
    endfunction

    // Keeps victim_lbas as a planned victim with a share of its pages live.
    // Planning ahead of the warm-up keeps the map writes free of notices.
    function automatic int plan(input int percent);
      logic [29:0] base;
      base = take_base(victim_lbas.size());
      make_live(base, percent);
      plan_first.push_back(plan_lbas.size());
      plan_size.push_back(victim_lbas.size());
      plan_base.push_back(base);
      foreach (victim_lbas[page]) plan_lbas.push_back(victim_lbas[page]);
      victim_lbas.delete();
      return plan_base.size() - 1;
    endfunction

    function automatic void push_plan(input int index, input bit measure, input int gap_max, input bit gated);
      for (int page = 0; page < plan_size[index]; page++) victim_lbas.push_back(plan_lbas[plan_first[index] + page]);
      push_victim(plan_base[index], measure, gap_max, gated);
    endfunction

    // Sweeps every LBA of the regions as dead victims, so the segments become resident
    function automatic void warm(input logic [22:0] first, input int count);
      for (int region = 0; region < count; region++) begin
        for (int offset = 0; offset < 512; offset++) begin
          victim_lbas.push_back(region_lba(first + 23'(region), offset));
        end
        push_victim(take_base(512), 0, 0, 0);
      end
    endfunction

    // Random LBAs from a list of regions, with duplicates, neighbours in one
    // segment and unwritten pages
    function automatic void random_lbas(input int pages, input int duplicate_percent, input int unwritten_percent);
      logic [31:0] lba;
      for (int page = 0; page < pages; page++) begin
        if (page % 8 != 0 && $urandom_range(99, 0) < duplicate_percent) begin
          lba = victim_lbas[page - 1 - $urandom_range(page % 8 - 1, 0)];
          if (lba != UNWRITTEN && $urandom_range(1, 0) == 1) lba = {lba[31:9], lba[8:3] + 6'($urandom_range(7, 1)), lba[2:0]};
        end else if ($urandom_range(99, 0) < unwritten_percent) begin
          lba = UNWRITTEN;
        end else begin
          lba = region_lba(regions[$urandom_range(regions.size() - 1, 0)], $urandom_range(511, 0));
        end
        victim_lbas.push_back(lba);
      end
    endfunction

    task automatic drain(input int limit);
      int     quiet;
      longint start;
      quiet = 0;
      start = cycle;
      while (quiet < 16) begin
        @(posedge bench_clk);
        if (summary_busy || notice_busy || entries_outstanding != 0 || map_outstanding != 0) quiet = 0;
        else quiet++;
        if (model_lost) return;
        if (cycle - start > limit) begin
          fail($sformatf("drain: %0d entries and %0d bursts outstanding after %0d cycles",
                         entries_outstanding, map_outstanding, limit));
          return;
        end
      end
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) @(posedge bench_clk);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // Sequential victims over resident segments, sent back to back
    task automatic run_workload();
      logic [22:0] first;
      int          beats;
      int          rate;
      int          fetches;
      if (!$value$plusargs("beats=%d", beats)) beats = 1024;
      first = take_regions(16);
      latency_min = 20;
      latency_max = 40;
      for (int victim = 0; victim < (beats + 31) / 32; victim++) begin
        for (int page = 0; page < 256; page++) begin
          victim_lbas.push_back(region_lba(first + 23'((victim * 256 + page) / 512 % 16), (victim * 256 + page) % 512));
        end
        void'(plan(75));
      end
      warm(first, 16);
      drain(20000);
      fetches = bursts_requested;
      for (int victim = 0; victim < plan_base.size(); victim++) push_plan(victim, 1, 0, 0);
      drain(20000);
      expect_no_fetch(fetches, "the sequential workload");
      rate = (measure_beats * 1000) / int'(measure_last_cycle - measure_first_cycle + 1);
      $display("FIGURE beats_per_kcycle %0d", rate);
      $display("FIGURE hit_latency_cycles %0d", measure_latency_max);
      if (rate < THROUGHPUT_LIMIT) fail($sformatf("%0d beats per kcycle, below %0d", rate, THROUGHPUT_LIMIT));
      if (measure_latency_max > HIT_LATENCY_LIMIT) fail($sformatf("hit latency %0d cycles, above %0d", measure_latency_max, HIT_LATENCY_LIMIT));
      check_head_counters();
    endtask

    // Lookups of segments that the block holds never fetch, since only an
    // allocation, a notice or an uncorrectable word can remove a segment
    function automatic void expect_no_fetch(input int fetches, input string phase);
      if (bursts_requested != fetches) begin
        fail($sformatf("%0d fetches during %s over resident segments", bursts_requested - fetches, phase));
      end
    endfunction

    // Random LBAs over resident segments (DR-1). Each phase fills all four
    // ways of every set in every bank, and the second phase complements the
    // upper tag bits and reverses the way order, so every tag bit of every
    // way holds both values while lookups are checked.
    task automatic run_random();
      logic [22:0] block;
      logic [22:0] first;
      int          beats;
      int          rate;
      int          fetches;
      int          phase_beats;
      if (!$value$plusargs("beats=%d", beats)) beats = 1024;
      block = {17'($urandom_range(32'h1_FFFE, 1)), 6'd0};
      for (int phase = 0; phase < 2; phase++) begin
        first = (phase == 0) ? block : {~block[22:6], 6'd0};
        regions.delete();
        for (int region = 0; region < 64; region++) begin
          regions.push_back(first + 23'((phase == 0) ? region : 63 - region));
        end
        phase_beats = (phase == 0) ? beats - beats / 4 : beats / 4;
        for (int victim = 0; victim < (phase_beats + 31) / 32; victim++) begin
          random_lbas(256, 0, 0);
          void'(plan(75));
        end
        foreach (regions[index]) warm(regions[index], 1);
        drain(20000);
        fetches = bursts_requested;
        for (int victim = 0; victim < plan_base.size(); victim++) push_plan(victim, phase == 0, 0, 0);
        drain(20000);
        expect_no_fetch(fetches, $sformatf("random phase %0d", phase));
        plan_lbas.delete();
        plan_first.delete();
        plan_size.delete();
        plan_base.delete();
      end
      rate = (measure_beats * 1000) / int'(measure_last_cycle - measure_first_cycle + 1);
      $display("FIGURE random_beats_per_kcycle %0d", rate);
      $display("FIGURE random_hit_latency_cycles %0d", measure_latency_max);
      check_head_counters();
    endtask

    // Cold and secondary misses, evictions, same-cycle misses (DR-2, DR-3)
    task automatic run_misses();
      logic [22:0] first;
      logic [22:0] resident;
      logic [29:0] base;
      logic [31:0] lba;
      latency_min = 30;
      latency_max = 120;

      // eight regions in each of two sets, so the four ways are evicted
      first = take_regions(128);
      for (int region = 0; region < 8; region++) begin
        regions.push_back(first + 23'(16 * region));
        regions.push_back(first + 23'(16 * region + 1));
      end
      for (int victim = 0; victim < 40; victim++) begin
        random_lbas(8 * $urandom_range(6, 1), 25, 5);
        base = take_base(48);
        make_live(base, 60);
        push_victim(base, 0, 3, 1);
      end
      drain(40000);

      // four entries of one segment in a beat: both lanes miss together, and
      // again in the next beat
      first = take_regions(8);
      for (int region = 0; region < 8; region++) begin
        lba = region_lba(first + 23'(region), $urandom_range(511, 0));
        for (int page = 0; page < 16; page++) begin
          if (page % 4 == 3) victim_lbas.push_back(region_lba(first + 23'(region), $urandom_range(511, 0)));
          else victim_lbas.push_back({lba[31:9], lba[8:3] + 6'(page), lba[2:0]});
        end
        victim_lbas[5] = victim_lbas[4];
        base = take_base(16);
        make_live(base, 60);
        push_victim(base, 0, 0, 1);
      end
      drain(20000);

      // every entry of a beat in one bank and in its own cold segment: the
      // pending table fills, both lanes hold on misses and allocate in turn,
      // and the bank's input queue fills to its credit limit
      latency_min = 150;
      latency_max = 300;
      first = take_regions(64);
      for (int bank = 0; bank < 8; bank++) begin
        for (int page = 0; page < 64; page++) begin
          victim_lbas.push_back(lba_of(first + 23'(page), 3'(bank), 6'($urandom_range(63, 0))));
        end
        base = take_base(64);
        make_live(base, 60);
        push_victim(base, 0, 0, 1);
      end
      drain(40000);
      latency_min = 30;
      latency_max = 120;

      // hits during fills and duplicate LBAs on resident segments
      resident = take_regions(2);
      first = take_regions(8);
      regions.delete();
      regions.push_back(resident);
      regions.push_back(resident + 23'd1);
      for (int victim = 0; victim < 16; victim++) begin
        for (int page = 0; page < 32; page++) begin
          if (page % 8 == 2 || page % 8 == 6) lba = region_lba(first + 23'(victim % 8), $urandom_range(511, 0));
          else if (page % 8 == 4) lba = victim_lbas[page - 1];
          else lba = region_lba(regions[$urandom_range(1, 0)], $urandom_range(511, 0));
          victim_lbas.push_back(lba);
        end
        void'(plan(60));
      end
      warm(resident, 2);
      drain(20000);
      for (int victim = 0; victim < plan_base.size(); victim++) push_plan(victim, 0, 0, 0);
      drain(20000);
      for (int bank = 0; bank < 8; bank++) replay_age(3'(bank));
      notice_lead(1);
      count_misses(5, 8192);
      check_notice_pairs();
      check_head_counters();
      check_bank_counters(1);
    endtask

    // Pending entries 6 and 7 of one bank made ready by the same RLAST, with
    // entry 7 the older. Six lookups hold entries 0 to 5 on a slow fill, a
    // fast fill frees entry 6 after entry 7 has been taken, and a lookup of
    // entry 7's segment then takes entry 6 again. The replays must keep that
    // age order, or the pick of the oldest ready entry is not one-hot.
    task automatic replay_age(input logic [2:0] bank);
      logic [22:0] first;
      logic [31:0] lba[9];
      logic [29:0] base[9];
      longint      fetched;
      first = take_regions(3);
      base[0] = take_base(8);
      for (int index = 0; index < 9; index++) begin
        if (index < 6) lba[index] = lba_of(first, bank, 6'(index));
        else if (index == 6) lba[index] = lba_of(first + 23'd1, bank, 6'd0);
        else lba[index] = lba_of(first + 23'd2, bank, 6'(index - 7));
        base[index] = (index < 6) ? base[0] + 30'(index) : take_base(8);
        set_map(lba[index], {2'b00, base[index]});
      end

      latency_min = 250;
      latency_max = 250;
      for (int page = 0; page < 8; page++) victim_lbas.push_back((page < 6) ? lba[page] : UNWRITTEN);
      fetched = -1;
      push_victim(base[0], 0, 0, 0);
      wait_next_fetch({first, bank}, fetched);

      latency_min = 20;
      latency_max = 20;
      fetched = -1;
      push_alone(lba[6], base[6], 0);
      wait_next_fetch({first + 23'd1, bank}, fetched);

      latency_min = 120;
      latency_max = 120;
      fetched = -1;
      push_alone(lba[7], base[7], 0);
      wait_next_fetch({first + 23'd2, bank}, fetched);

      while (rlasts_of(lba[6]) == 0) @(posedge bench_clk);
      wait_cycles(16);
      push_alone(lba[8], base[8], 0);
      drain(4000);
      latency_min = 30;
      latency_max = 120;
    endtask

    // Lookups of one bank, each in a cold segment of its own, so that every
    // lookup allocates and MISSES counts past bit 13 of its low half. Each
    // miss costs an eight-beat burst on the shared read channel, which is
    // why a single bank is driven.
    task automatic count_misses(input int bank, input int lookups);
      logic [22:0] first;
      logic [29:0] base;
      logic [31:0] start_count;
      logic [31:0] end_count;
      latency_min = 20;
      latency_max = 40;
      ring_read(bank + 1, REG_MISSES, start_count);
      first = take_regions(lookups);
      for (int beat = 0; beat < lookups / 8; beat++) begin
        for (int page = 0; page < 8; page++) begin
          victim_lbas.push_back(lba_of(first + 23'(8 * beat + page), 3'(bank), 6'($urandom_range(63, 0))));
        end
        base = take_base(8);
        make_live(base, 25);
        push_victim(base, 0, 0, 0);
      end
      drain(100000);
      ring_read(bank + 1, REG_MISSES, end_count);
      if (end_count - start_count !== 32'(lookups)) begin
        fail($sformatf("bank %0d: MISSES went from %0d to %0d over %0d cold lookups", bank, start_count, end_count, lookups));
      end
    endtask

    // Victims that end at each offset while the merge head waits on a miss (DR-4)
    task automatic run_ends();
      logic [22:0] resident;
      logic [22:0] cold;
      int          next_offset;
      int          index;
      latency_min = 60;
      latency_max = 80;
      resident = take_regions(2);
      cold = take_regions(24);
      next_offset = 0;

      // victim A misses at offset of its last beat, victim B hits throughout
      for (int variant = 0; variant < 2; variant++) begin
        for (int offset = 0; offset < 8; offset++) begin
          for (int page = 0; page < 16; page++) begin
            if (page == 8 + offset) victim_lbas.push_back(region_lba(cold + 23'(8 * variant + offset), $urandom_range(511, 0)));
            else if (page == 15 && offset < 6 && variant == 0) victim_lbas.push_back(UNWRITTEN);
            else victim_lbas.push_back(region_lba(resident + 23'(next_offset / 512), next_offset % 512));
            next_offset++;
          end
          index = plan(0);
          for (int page = 0; page < 16; page++) begin
            if (plan_lbas[plan_first[index] + page] != UNWRITTEN && (page <= 8 + offset || variant == 1) && $urandom_range(3, 0) != 0) begin
              set_map(plan_lbas[plan_first[index] + page], {2'b00, plan_base[index] + 30'(page)});
            end
          end
          for (int page = 0; page < 16; page++) begin
            victim_lbas.push_back(region_lba(resident + 23'(next_offset / 512), next_offset % 512));
            next_offset++;
          end
          void'(plan(70));
        end
      end

      // no live page, unwritten pages only, and an unwritten end behind a miss
      for (int page = 0; page < 16; page++) begin
        victim_lbas.push_back(region_lba(resident + 23'(next_offset / 512), next_offset % 512));
        next_offset++;
      end
      void'(plan(0));
      for (int page = 0; page < 16; page++) victim_lbas.push_back(UNWRITTEN);
      void'(plan(0));
      for (int page = 0; page < 8; page++) begin
        if (page == 3) victim_lbas.push_back(region_lba(cold + 23'd16, 7));
        else if (page > 3) victim_lbas.push_back(UNWRITTEN);
        else victim_lbas.push_back(region_lba(resident + 23'(next_offset / 512), next_offset % 512));
        next_offset++;
      end
      void'(plan(100));
      for (int page = 0; page < 16; page++) begin
        victim_lbas.push_back(region_lba(resident + 23'(next_offset / 512), next_offset % 512));
        next_offset++;
      end
      void'(plan(50));

      warm(resident, 2);
      drain(20000);
      for (int victim = 0; victim < 32; victim += 2) begin
        push_plan(victim, 0, 0, 0);
        push_plan(victim + 1, 0, 0, 0);
        drain(5000);
      end
      for (int victim = 32; victim < plan_base.size(); victim++) push_plan(victim, 0, 0, 0);
      drain(5000);
      check_head_counters();
    endtask

    // Notice ordering, and a notice storm on a filling segment (DR-6)
    task automatic run_notices();
      logic [22:0] resident;
      logic [22:0] quiet;
      logic [22:0] storm;
      logic [29:0] base;
      logic [31:0] lba;
      int          version;
      int          storm_bank;
      release_races();
      core_reset();
      wait_release();
      refetch_chains();
      core_reset();
      wait_release();
      notice_states();
      resident = take_regions(1);
      for (int offset = 0; offset < 512; offset += 2) begin
        void'(map_write(region_lba(resident, offset), $urandom, 1));
      end
      warm(resident, 1);
      drain(20000);

      // an entry accepted after its notice sees the new mapping
      for (int trial = 0; trial < 24; trial++) begin
        for (int page = 0; page < 8; page++) victim_lbas.push_back(region_lba(resident, $urandom_range(511, 0)));
        base = take_base(8);
        lba = victim_lbas[$urandom_range(7, 0)];
        for (int page = 0; page < 8; page++) begin
          if (victim_lbas[page] == lba) version = map_write(lba, {2'b00, base + 30'(page)}, 0);
        end
        if (trial % 3 == 2) version = map_write(lba, $urandom, 0);
        push_notice(lba, version, $urandom_range(3, 0));
        push_victim(base, 0, 0, trial % 4 != 3);
        wait_cycles($urandom_range(30, 0));
      end
      drain(20000);

      // notices every 40 cycles to one segment in each bank, whose fill
      // takes 200 (DR-6). The other pages hit a region that no notice
      // touches, and each bank gets a storm lookup every 160 cycles, so the
      // pending table never fills and each lookup joins within a few cycles
      // of its acceptance. It must then leave after at most two fetches of
      // its segment.
      quiet = take_regions(1);
      warm(quiet, 1);
      drain(20000);
      latency_min = 200;
      latency_max = 200;
      if (progress_limit < 3000) progress_limit = 3000;
      storm = take_regions(1);
      latency_max_all = 0;
      fetch_bound_check = 1;
      for (int step = 0; step < 40; step++) begin
        storm_bank = step % 8;
        for (int page = 0; page < 8; page++) begin
          if (page == 1) victim_lbas.push_back(lba_of(storm, 3'(storm_bank), 6'($urandom_range(63, 0))));
          else if (page == 5) victim_lbas.push_back(lba_of(storm, 3'(storm_bank + 4), 6'($urandom_range(63, 0))));
          else victim_lbas.push_back(region_lba(quiet, $urandom_range(511, 0)));
        end
        base = take_base(8);
        for (int page = 1; page < 8; page += 4) begin
          lba = victim_lbas[page];
          version = map_write(lba, (step % 2 == 0) ? {2'b00, base + 30'(page)} : $urandom, 0);
          push_notice(lba, version, 0);
        end
        push_victim(base, 0, 0, step % 2 == 1);
        wait_cycles(20);
        for (int bank = 0; bank < 8; bank++) begin
          lba = lba_of(storm, 3'(bank), 6'($urandom_range(63, 0)));
          push_notice(lba, map_write(lba, $urandom, 0), 0);
        end
        wait_cycles(20);
      end
      drain(20000);
      fetch_bound_check = 0;
      $display("FIGURE storm_max_latency_cycles %0d", latency_max_all);
      $display("FIGURE storm_max_fetches %0d", fetches_waited_max);
      latency_min = 20;
      latency_max = 40;
      notice_every_bit();
      notice_lead(0);
      check_notice_pairs();
      check_head_counters();
      check_bank_counters(1);
    endtask

    // A map write that the map slave sends as a notice when it takes the
    // next fetch of the written LBA's segment
    function automatic void notice_on_fetch(input logic [31:0] lba, input logic [31:0] word);
      planned_t planned;
      planned.lba = lba;
      planned.word = word;
      fetch_notices[{segment_of(lba), bank_of(lba)}].push_back(planned);
    endfunction

    task automatic wait_fetch_notices(input int count);
      longint start;
      start = cycle;
      while (fetch_notices_pushed < count && cycle - start < 4000) @(posedge bench_clk);
      if (fetch_notices_pushed < count) begin
        fail($sformatf("%0d of %0d notices planned on fetches were sent", fetch_notices_pushed, count));
      end
    endtask

    // One lookup in a beat of otherwise unwritten pages
    function automatic void push_single(input logic [31:0] lba, input bit gated);
      push_alone(lba, take_base(8), gated);
    endfunction

    function automatic void push_alone(input logic [31:0] lba, input logic [29:0] base, input bit gated);
      victim_lbas.push_back(lba);
      for (int page = 1; page < 8; page++) victim_lbas.push_back(UNWRITTEN);
      push_victim(base, 0, 0, gated);
    endfunction

    function automatic void expect_fetches(input int fetches, input int expected, input string phase);
      if (bursts_requested - fetches != expected) begin
        fail($sformatf("%0d fetches during %s, expected %0d", bursts_requested - fetches, phase, expected));
      end
    endfunction

    // A lookup, a notice when its fetch is taken, and a lookup of the same
    // segment accepted about lead cycles after the fetch
    task automatic sweep_lookup(input logic [22:0] segment, input logic [2:0] bank, input int delay, input int lead);
      logic [25:0] key;
      key = {segment, bank};
      wait_cycles(delay);
      notice_on_fetch(lba_of(segment, bank, 6'd6), $urandom);
      push_single(lba_of(segment, bank, 6'd5), 0);
      while (!fetch_cycle.exists(key)) @(posedge bench_clk);
      while (cycle < fetch_cycle[key] + lead) @(posedge bench_clk);
      push_single(lba_of(segment, bank, 6'd7), 1);
    endtask

    // Notices that meet slots while they fill, drain and hold waiters, in
    // every bank. The run starts from reset, so each way's generation is known.
    task automatic notice_states();
      logic [22:0] first;
      logic [22:0] segment;
      logic [29:0] base_after;
      logic [29:0] base_last;
      logic [31:0] lba;
      int          fetches;
      int          count;
      int          stale[8];
      int          index;
      foreach (stale[bank]) stale[bank] = 0;
      early_percent = 100;

      // Twelve lookups of one cold segment in every bank, so the pending
      // table fills from entry 0 and every entry becomes ready at one RLAST
      latency_min = 60;
      latency_max = 60;
      segment = take_regions(1);
      for (int page = 0; page < 12; page++) begin
        for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(segment, 3'(bank), 6'(8 + page)));
      end
      index = plan(60);
      fetches = bursts_requested;
      push_plan(index, 0, 0, 0);
      drain(10000);
      expect_fetches(fetches, 8, "twelve lookups of one segment per bank");

      // Stale fills that no lookup waits for are not fetched again. Every
      // way of every set, twice, so each slot drains with either generation.
      // Four sets at a time, so their four ways are in flight together.
      first = take_regions(64);
      for (int round = 0; round < 8; round++) begin
        fetches = bursts_requested;
        for (int way = 0; way < 4; way++) begin
          for (int set = 4 * (round % 4); set < 4 * (round % 4) + 4; set++) begin
            segment = first + 23'(16 * way + set);
            for (int bank = 0; bank < 8; bank++) begin
              index = $urandom_range(63, 0);
              notice_on_fetch(lba_of(segment, 3'(bank), 6'(index + 1)), $urandom);
              victim_lbas.push_back(lba_of(segment, 3'(bank), 6'(index)));
              stale[bank]++;
            end
            push_victim(take_base(8), 0, 0, 0);
          end
        end
        drain(20000);
        expect_fetches(fetches, 128, "stale fills without later lookups");
      end

      // A notice during the fill, a lookup after it, a notice during the
      // refetch and a lookup after that, on a fresh way of set 4. Each
      // lookup must wait for the fetch that follows its notice (DR-6), and
      // the slot's generation is 1, 0 and 1 on the three fetches.
      latency_min = 200;
      latency_max = 200;
      segment = take_regions(16) + 23'd4;
      base_after = take_base(8);
      base_last = take_base(8);
      for (int bank = 0; bank < 8; bank++) begin
        notice_on_fetch(lba_of(segment, 3'(bank), 6'd2), {2'b00, base_after + 30'(bank)});
        notice_on_fetch(lba_of(segment, 3'(bank), 6'd3), {2'b00, base_last + 30'(bank)});
        victim_lbas.push_back(lba_of(segment, 3'(bank), 6'd1));
        stale[bank] += 2;
      end
      fetches = bursts_requested;
      count = fetch_notices_pushed;
      push_victim(take_base(8), 0, 0, 0);
      wait_fetch_notices(count + 8);
      for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(segment, 3'(bank), 6'd2));
      push_victim(base_after, 0, 0, 1);
      wait_fetch_notices(count + 16);
      for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(segment, 3'(bank), 6'd3));
      push_victim(base_last, 0, 0, 1);
      drain(10000);
      expect_fetches(fetches, 24, "two notices on a filling segment");

      // Every slot valid, then a notice on each and a lookup that only the
      // new mapping makes live
      latency_min = 20;
      latency_max = 40;
      first = take_regions(64);
      fetches = bursts_requested;
      for (int region = 0; region < 64; region++) begin
        for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(first + 23'(region), 3'(bank), 6'd8));
        push_victim(take_base(8), 0, 0, 0);
      end
      drain(20000);
      for (int region = 0; region < 64; region++) begin
        base_after = take_base(8);
        for (int bank = 0; bank < 8; bank++) begin
          lba = lba_of(first + 23'(region), 3'(bank), 6'd8);
          push_notice(lba, map_write(lba, {2'b00, base_after + 30'(bank)}, 0), 0);
          victim_lbas.push_back(lba);
        end
        push_victim(base_after, 0, 0, 1);
      end
      drain(20000);
      expect_fetches(fetches, 1024, "lookups after notices on valid slots");

      // A lookup after a notice that meets a draining slot in the cycle its
      // last waiter leaves must wait for the refetch. The lookup is swept
      // across the end of the fill, in all banks at once, with the fills
      // spread so that their beats don't interleave. At the present pipeline
      // depth the release falls on a lookup accepted 90 cycles after the fetch.
      latency_min = 80;
      latency_max = 80;
      early_percent = 50;
      first = take_regions(16);
      for (int offset = -1; offset < 7; offset++) begin
        segment = first + 23'(8 + offset);
        fetches = bursts_requested;
        for (int bank = 0; bank < 8; bank++) begin
          automatic int          own = bank;
          automatic int          delay = offset;
          automatic logic [22:0] own_segment = segment;
          fork
            sweep_lookup(own_segment, 3'(own), 12 * own, 87 + delay);
          join_none
          stale[bank]++;
        end
        wait fork;
        drain(4000);
        expect_fetches(fetches, 16, $sformatf("lookups %0d cycles after a stale fetch", 87 + offset));
      end
      latency_min = 20;
      latency_max = 40;

      for (int bank = 0; bank < 8; bank++) expect_register(bank + 1, REG_STALE, stale[bank], "STALE");
    endtask

    // A lookup that meets a stale slot in the cycle its last waiter leaves,
    // as in the sweep of notice_states, on every slot. From reset the four
    // fresh segments of a set take ways 0 to 3 in turn. Each bank takes a
    // different lead of the sweep's window, so that every slot meets every
    // lead in some bank and every bank meets every lead.
    task automatic release_races();
      logic [22:0] first;
      int          fetches;
      int          trial;
      latency_min = 80;
      latency_max = 80;
      first = take_regions(64);
      for (int way = 0; way < 4; way++) begin
        for (int set = 0; set < 16; set++) begin
          trial = 16 * way + set;
          fetches = bursts_requested;
          for (int bank = 0; bank < 8; bank++) begin
            automatic int          own = bank;
            automatic int          lead = 86 + (bank + trial) % 8;
            automatic logic [22:0] segment = first + 23'(trial);
            fork
              sweep_lookup(segment, 3'(own), 12 * own, lead);
            join_none
          end
          wait fork;
          drain(4000);
          expect_fetches(fetches, 16, $sformatf("the release race on way %0d of set %0d", way, set));
        end
      end
      latency_min = 20;
      latency_max = 40;
    endtask

    task automatic wait_next_fetch(input logic [25:0] key, inout longint last);
      while (!fetch_cycle.exists(key) || fetch_cycle[key] == last) @(posedge bench_clk);
      last = fetch_cycle[key];
    endtask

    // A notice during the fill, a lookup after it, a notice during the
    // refetch and a lookup after that, on one slot (DR-6)
    task automatic refetch_chain(input logic [22:0] segment, input logic [2:0] bank);
      logic [25:0] key;
      logic [29:0] base_after;
      logic [29:0] base_last;
      longint      fetched;
      key = {segment, bank};
      fetched = -1;
      base_after = take_base(8);
      base_last = take_base(8);
      notice_on_fetch(lba_of(segment, bank, 6'd2), {2'b00, base_after});
      notice_on_fetch(lba_of(segment, bank, 6'd3), {2'b00, base_last});
      push_alone(lba_of(segment, bank, 6'd1), take_base(8), 0);
      wait_next_fetch(key, fetched);
      push_alone(lba_of(segment, bank, 6'd2), base_after, 1);
      wait_next_fetch(key, fetched);
      push_alone(lba_of(segment, bank, 6'd3), base_last, 1);
    endtask

    // The refetch chain on every slot, the four ways of one set at a time in
    // every bank. From reset a slot's three fetches have generations 1, 0
    // and 1, so each slot drains once with waiters of generation 0 behind
    // generation 1 and once the other way round. The waiters of the second
    // drain take the pending entries that the first lookups left, in the
    // order their fills complete.
    task automatic refetch_chains();
      logic [22:0] first;
      int          fetches;
      latency_min = 60;
      latency_max = 60;
      first = take_regions(64);
      for (int set = 0; set < 16; set++) begin
        fetches = bursts_requested;
        for (int way = 0; way < 4; way++) begin
          for (int bank = 0; bank < 8; bank++) begin
            automatic logic [22:0] segment = first + 23'(16 * way + set);
            automatic logic [2:0]  own = 3'(bank);
            fork
              refetch_chain(segment, own);
            join_none
          end
        end
        wait fork;
        drain(10000);
        expect_fetches(fetches, 96, $sformatf("refetch chains in set %0d", set));
      end
      latency_min = 20;
      latency_max = 40;
    endtask

    // A segment and its complement in each bank, so that every bit of the
    // notice path carries both values. Each notice is followed by a lookup
    // that must see the new mapping.
    task automatic notice_every_bit();
      logic [22:0] segments[16];
      logic [31:0] lba;
      logic [29:0] base;
      int          version;
      segments[0] = 23'($urandom_range(32'h7F_FFFE, 1));
      for (int index = 0; index < 16; index++) begin
        if (index > 0) segments[index] = (index % 2 == 1) ? ~segments[index - 1] : segments[index - 2] ^ 23'h55_5555;
        for (int page = 0; page < 8; page++) victim_lbas.push_back(lba_of(segments[index], 3'(index / 2), 6'(page)));
        push_victim(take_base(8), 0, 0, 0);
      end
      drain(10000);
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < 16; index++) begin
          for (int page = 0; page < 8; page++) victim_lbas.push_back(lba_of(segments[index], 3'(index / 2), 6'($urandom_range(7, 0))));
          base = take_base(8);
          lba = victim_lbas[round * 7];
          for (int page = 0; page < 8; page++) begin
            if (victim_lbas[page] == lba) version = map_write(lba, {2'b00, base + 30'(page)}, 0);
          end
          push_notice(lba, version, 0);
          push_victim(base, 0, 0, 1);
        end
        drain(10000);
      end
    endtask

    // A notice to one LBA and seven lookups of it in consecutive beats, from
    // three edges before the notice to three after it (the notice one edge
    // later on odd trials). Only the map after the notice makes the lookups
    // live. On a filling segment the notice comes while the fill of an
    // earlier lookup is in flight, and that fill returns the map as it was
    // at its AR.
    task automatic lead_trial(input logic [22:0] segment, input logic [2:0] bank, input int trial, input bit filling);
      logic [25:0] key;
      logic [31:0] lba;
      logic [29:0] base;
      longint      fetched;
      key = {segment, bank};
      if (filling) begin
        fetched = fetch_cycle.exists(key) ? fetch_cycle[key] : -1;
        push_single(lba_of(segment, bank, 6'd0), 0);
        wait_next_fetch(key, fetched);
      end
      lba = lba_of(segment, bank, 6'(1 + trial % 63));
      base = take_base(8);
      lead_probe[lba] = 1;
      push_notice(lba, map_write(lba, {2'b00, base}, 0), 3 + trial % 2);
      for (int probe = 0; probe < 7; probe++) push_alone(lba, base, 0);
      drain(4000);
    endtask

    // Lead trials in every bank, on resident or on filling segments. Each
    // resident trial refetches once, and each filling trial fetches twice
    // and marks its slot stale.
    task automatic notice_lead(input bit filling);
      logic [22:0] first;
      logic [31:0] stale_before[8];
      logic [31:0] stale_after;
      int          fetches;
      int          stale_trials[8];
      int          boundary;
      int          earliest;
      string       phase;
      phase = filling ? "filling" : "resident";
      latency_min = 60;
      latency_max = 60;
      early_percent = 100;
      first = take_regions(16);
      if (!filling) begin
        warm(first, 1);
        drain(20000);
      end
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(bank + 1, REG_STALE, stale_before[bank]);
        stale_trials[bank] = 0;
      end
      lead_live.delete();
      lead_dead.delete();
      fetches = bursts_requested;
      for (int trial = 0; trial < 16; trial++) begin
        lead_trial(filling ? first + 23'(trial) : first, 3'(trial % 8), trial, filling);
        if (filling) stale_trials[trial % 8]++;
      end
      expect_fetches(fetches, filling ? 32 : 16, $sformatf("notice lead trials on %s segments", phase));
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(bank + 1, REG_STALE, stale_after);
        if (stale_after - stale_before[bank] !== 32'(stale_trials[bank])) begin
          fail($sformatf("bank %0d: STALE rose by %0d over %0d notice lead trials on %s segments",
                         bank, stale_after - stale_before[bank], stale_trials[bank], phase));
        end
      end

      // First live offset, minus the lead
      boundary = -NOTICE_LEAD_CYCLES;
      earliest = 1000;
      foreach (lead_live[offset]) begin
        if (offset < earliest) earliest = offset;
        if (offset < boundary) begin
          fail($sformatf("%s segments: %0d lookups accepted %0d edges from their notice saw the new mapping, expected only from %0d",
                         phase, lead_live[offset], offset, boundary));
        end
      end
      foreach (lead_dead[offset]) begin
        if (offset >= boundary) begin
          fail($sformatf("%s segments: %0d lookups accepted %0d edges from their notice missed the new mapping, expected it from %0d",
                         phase, lead_dead[offset], offset, boundary));
        end
      end
      if (!lead_live.exists(boundary) || !lead_dead.exists(boundary - 1)) begin
        fail($sformatf("%s segments: the lead trials gave no dead lookup at offset %0d or no live one at %0d", phase, boundary - 1, boundary));
      end
      $display("FIGURE %s_first_live_offset %0d", phase, earliest);
      lead_probe.delete();
      lead_notice_cycle.delete();
      latency_min = 20;
      latency_max = 40;
      early_percent = 50;
    endtask

    // Entries of a notice's segment accepted at its edge, whose verdict is
    // free, and one and two edges after it, where the new mapping is due
    function automatic void check_notice_pairs();
      string name;
      for (int offset = -2; offset <= 2; offset++) begin
        if (offset < 0) name = $sformatf("minus%0d", -offset);
        else name = $sformatf("%0d", offset);
        $display("FIGURE notice_pairs_at_%s %0d", name, notice_pairs.exists(offset) ? notice_pairs[offset] : 0);
      end
      for (int offset = 0; offset <= 2; offset++) begin
        if (!notice_pairs.exists(offset)) fail($sformatf("no entry accepted %0d edges after a notice to its segment", offset));
      end
    endfunction

    // RRESP errors in mid-burst, then ECC errors injected in every bank
    task automatic run_errors();
      logic [22:0] first;
      logic [22:0] region;
      logic [29:0] base;
      logic [31:0] data;
      int          error_pairs[8];
      int          corrected[8];
      int          uncorrectable[8];
      int          position;
      int          total;
      int          index;
      logic [22:0] same;
      latency_min = 20;
      latency_max = 100;
      rresp_error_percent = 40;
      first = take_regions(8);
      for (int index = 0; index < 8; index++) regions.push_back(first + 23'(index));
      for (int victim = 0; victim < 12; victim++) begin
        random_lbas(48, 10, 5);
        base = take_base(48);
        make_live(base, 60);
        push_victim(base, 0, 2, 1);
      end
      drain(30000);
      rresp_error_percent = 0;
      total = 0;
      for (int bank = 0; bank < 8; bank++) total += error_pairs_by_bank[bank];
      $display("FIGURE rresp_error_pairs %0d", total);
      if (total == 0 || rresp_error_beats == 0) fail("no RRESP error reached the relocation stream");
      check_head_counters();
      check_bank_counters(1);
      for (int bank = 0; bank < 8; bank++) error_pairs[bank] = error_pairs_by_bank[bank];
      foreach (corrected[bank]) corrected[bank] = 0;
      foreach (uncorrectable[bank]) uncorrectable[bank] = 0;

      // One corrected bit in the first fill word of each bank, one round for
      // each PPA of the word and one for the check bits. Every entry of the
      // word is live and is read twice, missing and then hitting, from beats
      // that give each bank four entries so that both lanes read it.
      region = take_regions(8);
      for (int round = 0; round < 5; round++) begin
        lookups_by_word.delete();
        for (int bank = 0; bank < 8; bank++) begin
          position = (round < 4) ? 30 * round + $urandom_range(29, 0) : 120 + $urandom_range(7, 0);
          ring_write(bank + 1, REG_ECC_INJECT, 32'h8001_0000 | 32'(position));
          ecc_watch[bank] = 1;
          ecc_watch_double[bank] = 0;
          ecc_target_valid[bank] = 0;
        end
        for (int bank = 0; bank < 8; bank++) begin
          for (int entry = 0; entry < 4; entry++) victim_lbas.push_back(lba_of(region + 23'(round), 3'(bank), 6'(entry)));
        end
        index = plan(100);
        for (int pass = 0; pass < 2; pass++) begin
          push_plan(index, 0, 0, 0);
          drain(10000);
        end
        for (int bank = 0; bank < 8; bank++) begin
          if (!ecc_target_valid[bank]) begin
            fail($sformatf("bank %0d received no fill after ECC_INJECT was armed", bank));
          end else begin
            corrected[bank] += lookups_by_word[ecc_target[bank]];
            expect_register(bank + 1, REG_CORRECTED, corrected[bank], "ECC_CORRECTED");
            expect_register(bank + 1, REG_UNCORRECTED, 0, "ECC_UNCORRECTABLE");
            ring_read(bank + 1, REG_ECC_INJECT, data);
            if (data[31]) fail($sformatf("bank %0d ECC_INJECT still armed after a fill", bank));
          end
        end
      end

      // Both flips on one position: the second inverts the bit back, so the
      // word is stored as the map returned it, no count rises and armed
      // clears. The positions take both ends of the codeword and, between
      // them, random ones.
      same = take_regions(1);
      lookups_by_word.delete();
      for (int bank = 0; bank < 8; bank++) begin
        position = (bank == 0) ? 0 : (bank == 7) ? 127 : $urandom_range(126, 1);
        ring_write(bank + 1, REG_ECC_INJECT, 32'h8003_0000 | (32'(position) << 8) | 32'(position));
        ecc_watch[bank] = 1;
        ecc_watch_double[bank] = 0;
        ecc_target_valid[bank] = 0;
      end
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 4; entry++) victim_lbas.push_back(lba_of(same, 3'(bank), 6'(entry)));
      end
      index = plan(100);
      push_plan(index, 0, 0, 0);
      drain(10000);
      for (int bank = 0; bank < 8; bank++) begin
        if (!ecc_target_valid[bank] || ecc_target[bank][3:0] != 4'd0) begin
          fail($sformatf("bank %0d: the injection on one position did not reach the first word of its fill", bank));
        end
        expect_register(bank + 1, REG_CORRECTED, corrected[bank], "ECC_CORRECTED after both flips on one position");
        expect_register(bank + 1, REG_UNCORRECTED, 0, "ECC_UNCORRECTABLE after both flips on one position");
        ring_read(bank + 1, REG_ECC_INJECT, data);
        if (data[31]) fail($sformatf("bank %0d ECC_INJECT still armed after both flips on one position", bank));
      end

      // two flipped bits: the readers get the error flag and the slot refetches
      lookups_by_word.delete();
      for (int bank = 0; bank < 8; bank++) begin
        position = $urandom_range(126, 0);
        ring_write(bank + 1, REG_ECC_INJECT, 32'h8003_0000 | (32'($urandom_range(127, position + 1)) << 8) | 32'(position));
        ecc_watch[bank] = 1;
        ecc_watch_double[bank] = 1;
        ecc_target_valid[bank] = 0;
      end
      region = region + 23'd5;
      for (int offset = 0; offset < 64; offset++) victim_lbas.push_back(region_lba(region, offset));
      base = take_base(64);
      make_live(base, 60);
      push_victim(base, 0, 0, 0);
      drain(10000);
      for (int bank = 0; bank < 8; bank++) begin
        if (!ecc_target_valid[bank]) begin
          fail($sformatf("bank %0d received no fill after ECC_INJECT was armed", bank));
        end else begin
          if (error_pairs_by_bank[bank] == error_pairs[bank]) begin
            fail($sformatf("bank %0d: no error flag after an uncorrectable injection", bank));
          end
          uncorrectable[bank] = error_pairs_by_bank[bank] - error_pairs[bank];
          expect_register(bank + 1, REG_UNCORRECTED, uncorrectable[bank], "ECC_UNCORRECTABLE");
        end
        error_pairs[bank] = error_pairs_by_bank[bank];
      end
      ecc_suspect.delete();
      for (int offset = 0; offset < 64; offset++) victim_lbas.push_back(region_lba(region, offset));
      push_victim(take_base(64), 0, 0, 0);
      drain(10000);
      for (int bank = 0; bank < 8; bank++) begin
        if (error_pairs_by_bank[bank] != error_pairs[bank]) begin
          fail($sformatf("bank %0d: error flag after the corrupted slot was refetched", bank));
        end
      end

      // Two flipped bits whose syndrome has only bit 4 set (codeword bits 57
      // and 73, codes 65 and 81, in entries 1 and 2). The slot is filled by a
      // lookup of another word, and the four entries of the corrupted word
      // then hit in both lanes before the first error invalidates the slot.
      region = region + 23'd1;
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 4; entry++) victim_lbas.push_back(lba_of(region, 3'(bank), 6'(entry)));
      end
      index = plan(100);
      for (int bank = 0; bank < 8; bank++) begin
        ring_write(bank + 1, REG_ECC_INJECT, 32'h8003_0000 | (32'd73 << 8) | 32'd57);
        ecc_watch[bank] = 1;
        ecc_watch_double[bank] = 1;
        ecc_target_valid[bank] = 0;
      end
      for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(region, 3'(bank), 6'd8));
      push_victim(take_base(8), 0, 0, 0);
      drain(10000);
      push_plan(index, 0, 0, 0);
      drain(10000);
      for (int bank = 0; bank < 8; bank++) begin
        if (!ecc_target_valid[bank] || ecc_target[bank][3:0] != 4'd0) begin
          fail($sformatf("bank %0d: the injection did not reach the first word of its fill", bank));
        end else if (error_pairs_by_bank[bank] == error_pairs[bank]) begin
          fail($sformatf("bank %0d: no error flag for syndrome 7'h10", bank));
        end
        uncorrectable[bank] += error_pairs_by_bank[bank] - error_pairs[bank];
        expect_register(bank + 1, REG_UNCORRECTED, uncorrectable[bank], "ECC_UNCORRECTABLE");
      end
      check_head_counters();
      core_reset();
      wait_release();
      invalidation_neighbours();
    endtask

    // A lookup compares again only when its own set changed in the cycle
    // its copy was read. Each round corrupts word 0 of a segment in every
    // bank, reads that word in four consecutive beats and then hits the
    // other fifteen sets one beat each. The invalidations change no other
    // set, so every entry must take the hit path's cycles. The corrupted set
    // moves by four each round, which puts every set in the cycles that
    // follow an invalidation.
    task automatic invalidation_neighbours();
      logic [22:0] first;
      logic [22:0] corrupt[4];
      int          planned[4];
      int          position;
      latency_min = 20;
      latency_max = 40;
      first = take_regions(80);
      for (int round = 0; round < 4; round++) begin
        corrupt[round] = first + 23'(16 * (round + 1) + 4 * round);
        for (int entry = 0; entry < 4; entry++) begin
          for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(corrupt[round], 3'(bank), 6'(entry)));
        end
        for (int step = 1; step < 16; step++) begin
          for (int bank = 0; bank < 8; bank++) begin
            victim_lbas.push_back(lba_of(first + 23'((4 * round + step) % 16), 3'(bank), 6'($urandom_range(63, 0))));
          end
        end
        planned[round] = plan(100);
      end
      warm(first, 16);
      drain(20000);

      for (int round = 0; round < 4; round++) begin
        for (int bank = 0; bank < 8; bank++) begin
          position = $urandom_range(126, 0);
          ring_write(bank + 1, REG_ECC_INJECT, 32'h8003_0000 | (32'($urandom_range(127, position + 1)) << 8) | 32'(position));
          ecc_watch[bank] = 1;
          ecc_watch_double[bank] = 1;
          ecc_target_valid[bank] = 0;
        end
        for (int bank = 0; bank < 8; bank++) victim_lbas.push_back(lba_of(corrupt[round], 3'(bank), 6'd8));
        push_victim(take_base(8), 0, 0, 0);
        drain(10000);
        for (int bank = 0; bank < 8; bank++) begin
          if (!ecc_target_valid[bank] || ecc_target[bank][3:0] != 4'd0) begin
            fail($sformatf("bank %0d: the injection did not reach the first word of its fill", bank));
          end
        end
        measure_latency_max = 0;
        push_plan(planned[round], 1, 0, 0);
        drain(10000);
        if (measure_latency_max != HIT_PATH_CYCLES) begin
          fail($sformatf("round %0d: an entry after an uncorrectable read took %0d cycles, expected %0d",
                         round, measure_latency_max, HIT_PATH_CYCLES));
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        expect_register(bank + 1, REG_UNCORRECTED, error_pairs_by_bank[bank], "ECC_UNCORRECTABLE");
      end
      check_head_counters();
    endtask

    // Random ready on every port and random map latency
    task automatic run_backpressure();
      logic [22:0] first;
      logic [22:0] crowd;
      logic [29:0] base;
      logic [31:0] lba;
      rel_ready_percent = 40;
      ar_ready_percent = 30;
      r_valid_percent = 60;
      latency_min = 5;
      latency_max = 300;
      if (progress_limit < 6000) progress_limit = 6000;
      first = take_regions(40);
      for (int region = 0; region < 20; region++) regions.push_back(first + 23'(2 * region));
      for (int victim = 0; victim < 30; victim++) begin
        random_lbas(8 * $urandom_range(16, 1), 10, 5);
        base = take_base(128);
        make_live(base, 60);
        push_victim(base, 0, (victim % 3 == 0) ? 4 : 0, 1);
        if (victim % 2 == 1) begin
          lba = region_lba(regions[$urandom_range(19, 0)], $urandom_range(511, 0));
          set_map(lba, $urandom);
        end
      end
      drain(60000);

      // Five entries of one bank in every beat while the sink is slow, so
      // the merge consumes four or more results of a bank in one advance
      // and returns their credits at once. Lost credits would stall the bank.
      crowd = take_regions(1);
      for (int bank = 0; bank < 8; bank++) begin
        for (int page = 0; page < 128; page++) begin
          if (page % 8 < 5) victim_lbas.push_back(lba_of(crowd, 3'(bank), 6'($urandom_range(63, 0))));
          else if (page % 8 == 7) victim_lbas.push_back(lba_of(crowd, 3'(bank + 1 + page / 8 % 7), 6'($urandom_range(63, 0))));
          else victim_lbas.push_back(UNWRITTEN);
        end
        void'(plan(60));
      end
      ar_ready_percent = 100;
      r_valid_percent = 100;
      warm(crowd, 1);
      drain(20000);
      rel_ready_percent = 10;
      for (int victim = 0; victim < plan_base.size(); victim++) push_plan(victim, 0, 0, 0);
      drain(60000);
      rel_ready_percent = 100;
      check_head_counters();
      check_bank_counters(1);
    endtask

    // Every register of every node over the ring
    task automatic run_ring();
      logic [31:0] data;
      logic [31:0] inject[8];
      logic [43:0] request;
      logic [43:0] response;
      logic [39:0] address;
      bit          answered;
      logic [22:0] first;
      logic [29:0] base;
      for (int node = 0; node < 9; node++) begin
        expect_register(node, REG_ID, ID_BASE | (32'(gcv_pkg::LANES_PER_BANK) << 8) | 32'(node), "ID");
      end

      // MAP_BASE reads back with its low byte clear
      address = {8'($urandom_range(250, 1)), $urandom};
      ring_write(0, REG_MAP_BASE_LO, address[31:0]);
      ring_write(0, REG_MAP_BASE_HI, {$urandom, address[39:32]});
      expect_register(0, REG_MAP_BASE_LO, {address[31:8], 8'h00}, "MAP_BASE_LO");
      expect_register(0, REG_MAP_BASE_HI, {24'd0, address[39:32]}, "MAP_BASE_HI");
      map_base = {address[39:8], 8'h00};

      // read-only and unlisted registers
      ring_write(0, REG_ID, 32'h1234_5678);
      expect_register(0, REG_ID, ID_BASE | (32'(gcv_pkg::LANES_PER_BANK) << 8), "ID after a write");
      expect_register(0, 20, 0, "register 20");
      expect_register(3, 63, 0, "register 63");
      ring_write(5, REG_HITS, 32'hFFFF_0000);
      expect_register(5, REG_HITS, 0, "HITS after a write");

      // a request for a node that does not exist comes back unchanged
      for (int node = 9; node < 16; node += 3) begin
        request = frame(2'($urandom_range(1, 0)), node, $urandom_range(63, 0), $urandom);
        ring_access(request, response, answered);
        if (!answered || response !== request) begin
          fail($sformatf("request %h to node %0d came back as %h (answered %0d)", request, node, response, answered));
        end
      end

      // ECC_INJECT holds its fields, and armed clears on the next fill
      for (int bank = 0; bank < 8; bank++) begin
        inject[bank] = 32'($urandom) & 32'h0003_7F7F;
        ring_write(bank + 1, REG_ECC_INJECT, inject[bank]);
      end
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(bank + 1, REG_ECC_INJECT, data);
        if ((data & 32'h8003_7F7F) !== inject[bank]) fail($sformatf("bank %0d ECC_INJECT reads %h, expected %h", bank, data, inject[bank]));
        ring_write(bank + 1, REG_ECC_INJECT, 32'h8000_0000);
        expect_register(bank + 1, REG_ECC_INJECT, 32'h8000_0000, "ECC_INJECT armed");
      end

      // traffic through the new map base
      first = take_regions(8);
      for (int region = 0; region < 8; region++) regions.push_back(first + 23'(region));
      for (int victim = 0; victim < 16; victim++) begin
        random_lbas(32, 10, 5);
        base = take_base(32);
        make_live(base, 60);
        push_victim(base, 0, 0, 1);
      end
      drain(20000);
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(bank + 1, REG_ECC_INJECT, data);
        if (data[31] !== 1'b0) fail($sformatf("bank %0d ECC_INJECT still armed after fills", bank));
      end
      check_head_counters();
      check_bank_counters(1);
      for (int bank = 0; bank < 8; bank++) begin
        expect_register(bank + 1, REG_CORRECTED, 0, "ECC_CORRECTED");
        expect_register(bank + 1, REG_UNCORRECTED, 0, "ECC_UNCORRECTABLE");
      end
    endtask

    // Background traffic for the reset runs
    task automatic queue_traffic(input int victims, input int region_count);
      logic [22:0] first;
      logic [29:0] base;
      first = take_regions(region_count);
      regions.delete();
      for (int region = 0; region < region_count; region++) regions.push_back(first + 23'(region));
      for (int victim = 0; victim < victims; victim++) begin
        random_lbas(8 * $urandom_range(8, 1), 10, 5);
        base = take_base(64);
        make_live(base, 60);
        push_victim(base, 0, 1, 1);
      end
    endtask

    // A ring access caught by a reset completes once or is dropped (DR-8).
    // At a bank the caught request is a write, so a repeated or stray write
    // shows in the reads that follow. The read in the first ring cycle after
    // the reset may be dropped, the one RING_RELEASE_CYCLES later must not.
    task automatic caught_access(input int node, input int delay_ps, input bit core, input bit first_cycle, output int outcome);
      logic [43:0] request;
      logic [43:0] answer;
      logic [43:0] response;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] data;
      bit          answered;
      previous = '0;
      value = '0;
      if (node == 0) begin
        request = frame(CMD_READ, 0, REG_ID, $urandom);
        answer = frame(CMD_READ_RESP, 0, REG_ID, ID_BASE | (32'(gcv_pkg::LANES_PER_BANK) << 8));
      end else begin
        if (!inject_known[node]) ring_read(node, REG_ECC_INJECT, inject_value[node]);
        inject_known[node] = 1;
        previous = inject_value[node];
        do value = 32'($urandom) & 32'h0003_7F7F; while (value == (previous & 32'h0003_7F7F));
        request = frame(CMD_WRITE, node, REG_ECC_INJECT, value);
        answer = frame(CMD_WRITE_RESP, node, REG_ECC_INJECT, value);
      end
      @(negedge bench_ring_clk);
      ring_response_done = 0;
      ring_request_frame = request;
      ring_request_pending = 1;
      @(posedge bench_ring_clk);
      #(delay_ps * 1ps);
      if (core) core_reset();
      else ring_reset();

      // the caught request may still come back once, answered or unchanged
      if (ring_response_done && ring_response_valid && ring_response_frame !== answer && ring_response_frame !== request) begin
        fail($sformatf("request %h caught by a reset answered by %h", request, ring_response_frame));
      end
      outcome = (ring_response_done && ring_response_valid && ring_response_frame === answer) ? 2 : 0;
      if (outcome != 0) caught_answered++;
      else caught_dropped++;
      if (!ring_response_done) begin
        ring_tolerated_frame = answer;
        ring_tolerated_request = request;
        ring_tolerated_valid = 1;
        ring_cancel = 1;
      end

      if (first_cycle) begin
        ring_access(frame(CMD_READ, node, (node == 0) ? REG_MAP_BASE_LO : REG_ECC_INJECT, 0), response, answered);
        if (answered && response[43:42] == CMD_READ_RESP) first_served++;
        else first_dropped++;
        if (answered && response[43:42] == CMD_READ_RESP) check_caught(node, core, response[31:0], previous, value);
        else if (answered && response[43:42] != CMD_READ) fail($sformatf("read after a reset answered by %h", response));
      end
      wait_release();
      ring_read(node, (node == 0) ? REG_MAP_BASE_LO : REG_ECC_INJECT, data);
      check_caught(node, core, data, previous, value);
      inject_value[node] = data;
      if (node != 0 && (data & 32'h8003_7F7F) == value) outcome++;
      ring_tolerated_valid = 0;
    endtask

    function automatic void check_caught(input int node, input bit core, input logic [31:0] data, input logic [31:0] previous, input logic [31:0] value);
      if (node == 0) begin
        if (data !== {map_base[31:8], 8'h00}) fail($sformatf("MAP_BASE_LO reads %h after a reset, expected %h", data, map_base[31:0]));
      end else begin
        data = data & 32'h8003_7F7F;
        if (core && data !== 32'd0 && data !== value) begin
          fail($sformatf("node %0d ECC_INJECT reads %h after rst_n, expected 0 or %h", node, data, value));
        end
        if (!core && data !== (previous & 32'h8003_7F7F) && data !== value) begin
          fail($sformatf("node %0d ECC_INJECT reads %h after ring_rst_n, expected %h or %h", node, data, previous, value));
        end
      end
    endfunction

    // Time from a ring request to its response, in ps
    task automatic access_time(input int node, output int time_ps);
      logic [31:0] data;
      realtime     start;
      start = $realtime;
      ring_read(node, REG_ID, data);
      time_ps = int'(($realtime - start) / 1ps);
    endtask

    // Resets across a whole ring access to the node, then again at a step
    // shorter than a clk cycle between each two points whose outcomes (the
    // access answered, the write performed) differ. Those are the cycles in
    // which the crossing changes state.
    task automatic sweep(input int node, input bit core);
      int span;
      int coarse;
      int fine;
      int points;
      int delays[$];
      int outcomes[$];
      int outcome;
      access_time(node, span);
      $display("FIGURE ring_access_ps_node%0d %0d", node, span);
      if (!$value$plusargs("sweep_step_ps=%d", coarse)) coarse = 2300;
      fine = 613;
      points = 0;
      for (int delay = $urandom_range(coarse - 1, 0); delay < span; delay += coarse) begin
        if (!core) queue_traffic(1, 2);
        caught_access(node, delay, core, points % 4 == 0, outcome);
        delays.push_back(delay);
        outcomes.push_back(outcome);
        points++;
      end
      for (int index = 1; index < delays.size(); index++) begin
        if (outcomes[index] != outcomes[index - 1]) begin
          for (int delay = delays[index - 1] + fine; delay < delays[index]; delay += fine) begin
            caught_access(node, delay, core, points % 4 == 0, outcome);
            points++;
          end
        end
      end
      $display("FIGURE %s_reset_points_node%0d %0d", core ? "core" : "ring", node, points);
      $display("FIGURE %s_reset_caught_answered_node%0d %0d", core ? "core" : "ring", node, caught_answered);
      $display("FIGURE %s_reset_caught_dropped_node%0d %0d", core ? "core" : "ring", node, caught_dropped);
      $display("FIGURE %s_reset_first_served_node%0d %0d", core ? "core" : "ring", node, first_served);
      $display("FIGURE %s_reset_first_dropped_node%0d %0d", core ? "core" : "ring", node, first_dropped);
      caught_answered = 0;
      caught_dropped = 0;
      first_served = 0;
      first_dropped = 0;
    endtask

    // rst_n alone in mid-traffic with map reads owed (DR-7), and across ring transfers
    task automatic run_core_reset();
      latency_min = 60;
      latency_max = 150;
      for (int round = 0; round < 2; round++) begin
        queue_traffic(20, 6);
        while (map_outstanding < 4 || beats_accepted < 10) @(posedge bench_clk);
        fork
          core_reset();
          begin
            wait_cycles(CORE_CLOSE_CYCLES + 2);
            push_notice(region_lba(regions[0], 5), map_write(region_lba(regions[0], 5), $urandom, 0), 0);
          end
        join
        queue_traffic(10, 4);
        drain(40000);
        check_head_counters();
      end
      check_bank_counters(1);
      sweep(0, 1);
      sweep(8, 1);
      queue_traffic(10, 4);
      drain(20000);
      check_head_counters();

      // A bank write that completed before rst_n is not repeated after it
      for (int bank = 0; bank < 8; bank++) begin
        ring_write(bank + 1, REG_ECC_INJECT, 32'h0001_0000 | 32'($urandom_range(127, 0)));
      end
      core_reset();
      wait_release();
      for (int bank = 0; bank < 8; bank++) begin
        expect_register(bank + 1, REG_ECC_INJECT, 0, "ECC_INJECT after rst_n");
      end
    endtask

    // ring_rst_n alone across ring transfers, with core traffic going on (DR-8)
    task automatic run_ring_reset();
      logic [43:0] response;
      bit          answered;
      latency_min = 20;
      latency_max = 80;
      set_map_base({8'($urandom_range(250, 1)), $urandom});
      sweep(0, 0);
      sweep(8, 0);

      // a request sent while the ring is in reset is dropped
      fork
        ring_reset();
        begin
          repeat (RING_RESET_RING_CYCLES / 2) @(posedge bench_ring_clk);
          ring_access(frame(CMD_READ, 0, REG_ID, 0), response, answered);
          if (answered) fail($sformatf("request sent during ring_rst_n answered by %h", response));
        end
      join
      wait_release();
      expect_register(0, REG_ID, ID_BASE | (32'(gcv_pkg::LANES_PER_BANK) << 8), "ID after a reset");
      drain(40000);
      check_head_counters();
      check_bank_counters(1);
    endtask

    // Both resets together from a random start, in mid-traffic, then full traffic
    task automatic run_both_resets();
      latency_min = 20;
      latency_max = 120;
      queue_traffic(16, 6);
      while (map_outstanding < 3 || beats_accepted < 10) @(posedge bench_clk);
      random_phase();
      both_resets();
      wait_release();
      expect_register(0, REG_ID, ID_BASE | (32'(gcv_pkg::LANES_PER_BANK) << 8), "ID after both resets");
      queue_traffic(24, 8);
      drain(40000);
      check_head_counters();
      check_bank_counters(1);
    endtask

    // Both resets together, started in each clk cycle of a write to
    // ECC_INJECT of u_bank0 (node 1), with core traffic in flight. The armed
    // bit stays clear, so the write does not touch the traffic. The node takes
    // the request in the third ring cycle after ring_in, behind the head node
    // and its pin register, and holds it for the access time less the time of
    // a request that passes every node. The sweep runs from one ring cycle
    // before the take to one after the answer. Odd points read the node
    // first, so that the caught request toggles the request flag from 0 there
    // and from 1 at even points.
    task automatic run_reset_sweep();
      logic [43:0] request;
      logic [43:0] answer;
      logic [43:0] response;
      logic [31:0] value;
      bit          answered;
      bit          returned;
      realtime     start;
      int          access_ps;
      int          pass_ps;
      int          delay_ps;
      int          points;
      int          current;
      int          outcomes[4];
      int          first_served;
      int          first_dropped;
      int          flowing;
      logic [29:0] base;
      latency_min = 20;
      latency_max = 60;

      access_time(1, access_ps);
      start = $realtime;
      ring_access(frame(CMD_READ, 15, REG_ID, 0), response, answered);
      pass_ps = int'(($realtime - start) / 1ps);
      if (!answered || response[43:32] !== {CMD_READ, 4'd15, 6'(REG_ID)}) begin
        fail($sformatf("request to node 15 came back as %h (answered %0d)", response, answered));
      end
      points = (access_ps - pass_ps + 3 * (RING_HIGH_PS + RING_LOW_PS)) / int'(2 * clk_half_ps) + 1;
      $display("FIGURE sweep_node_time_ps %0d", access_ps - pass_ps);
      $display("FIGURE sweep_points %0d", points);
      foreach (outcomes[index]) outcomes[index] = 0;
      first_served = 0;
      first_dropped = 0;
      delay_ps = 0;
      current = 0;

      // The run stops soon after its first error, so the point is named then
      fork
        begin
          wait (error_count != 0);
          $display("reset_sweep: first error at point %0d of %0d, both resets %0d ps after the request entered ring_in",
                   current, points, delay_ps);
        end
      join_none

      for (int point = 0; point < points; point++) begin
        current = point;
        queue_traffic(1, 1);

        if (point % 2 == 1) ring_read(1, REG_ID, value);

        // caught write, which rst_n clears whether or not it is performed
        value = 32'($urandom_range(32'h3_7F7F, 1)) & 32'h0003_7F7F;
        request = frame(CMD_WRITE, 1, REG_ECC_INJECT, value);
        answer = frame(CMD_WRITE_RESP, 1, REG_ECC_INJECT, value);
        @(negedge bench_ring_clk);
        ring_response_done = 0;
        ring_request_frame = request;
        ring_request_pending = 1;
        @(posedge bench_ring_clk);
        start = $realtime;
        @(posedge bench_ring_clk);

        // eight beats sent back to back from a few cycles before the resets,
        // so that they meet entries in the front end, the repeater stage and
        // the taps
        flowing = (point < 6) ? point : 6;
        repeat (point - flowing) @(posedge bench_clk);
        random_lbas(64, 10, 5);
        base = take_base(64);
        make_live(base, 60);
        push_victim(base, 0, 0, 0);
        repeat (flowing) @(posedge bench_clk);
        #(clk_half_ps * 1ps);
        off_edge();
        delay_ps = int'(($realtime - start) / 1ps);
        both_resets();
        queue_traffic(1, 1);

        // answered once, returned unchanged, or lost
        if (ring_response_done && ring_response_valid && ring_response_frame !== answer && ring_response_frame !== request) begin
          fail($sformatf("request %h caught by both resets answered by %h", request, ring_response_frame));
        end
        returned = ring_response_done;
        if (!returned) begin
          ring_tolerated_frame = answer;
          ring_tolerated_request = request;
          ring_tolerated_valid = 1;
          ring_cancel = 1;
        end
        if (returned && ring_response_valid && ring_response_frame === answer) outcomes[2]++;
        else if (returned && ring_response_valid && ring_response_frame === request) outcomes[1]++;
        else outcomes[0]++;

        // an access in the first ring cycle after the resets, at every eighth point
        if (point % 8 == 0) begin
          ring_access(frame(CMD_READ, 1, REG_ECC_INJECT, 0), response, answered);
          if (answered && response[43:42] == CMD_READ_RESP) begin
            first_served++;
            if (response[31:0] !== 32'd0) fail($sformatf("ECC_INJECT reads %h in the first ring cycle after both resets", response[31:0]));
          end else begin
            first_dropped++;
            if (answered && response[43:42] != CMD_READ) fail($sformatf("read after both resets answered by %h", response));
          end
        end

        // clean state, and the traffic through the reference model
        wait_release();
        expect_register(1, REG_ECC_INJECT, 0, "ECC_INJECT after both resets");
        if (!returned && !ring_tolerated_valid) begin
          outcomes[0]--;
          outcomes[3]++;
        end
        ring_tolerated_valid = 0;
        drain(20000);
        if (point % 16 == 15) check_head_counters();
      end
      $display("FIGURE sweep_caught_answered %0d", outcomes[2]);
      $display("FIGURE sweep_caught_unchanged %0d", outcomes[1]);
      $display("FIGURE sweep_caught_late %0d", outcomes[3]);
      $display("FIGURE sweep_caught_lost %0d", outcomes[0]);
      $display("FIGURE sweep_first_served %0d", first_served);
      $display("FIGURE sweep_first_dropped %0d", first_dropped);
      check_head_counters();
    endtask


    // =========================================================================
    // Sequence
    // =========================================================================

    task automatic run(input string name);
      both_resets();
      wait_release();
      case (name)
        "workload":     run_workload();
        "random":       run_random();
        "misses":       run_misses();
        "victim_ends":  run_ends();
        "notices":      run_notices();
        "errors":       run_errors();
        "backpressure": run_backpressure();
        "ring":         run_ring();
        "reset_core":   run_core_reset();
        "reset_ring":   run_ring_reset();
        "reset_both":   run_both_resets();
        "reset_sweep":  run_reset_sweep();
        default:        fail($sformatf("unknown run %s", name));
      endcase
      if (inject_checker_fault && error_count == 0) begin
        $display("the deliberate checker fault was not caught");
        error_count++;
      end
      finish_run();
    endtask

  endclass

endpackage
