// -----------------------------------------------------------------------------
// gcv_ref_model.sv  Reference model and relocation stream checker
// -----------------------------------------------------------------------------

module gcv_ref_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_sum_tvalid,
  input  logic         s_sum_tready,
  input  logic [255:0] s_sum_tdata,
  input  logic         s_sum_tlast,
  input  logic [31:0]  s_sum_tuser,
  input  logic         s_upd_valid,
  input  logic         s_upd_ready,
  input  logic [31:0]  s_upd_lba,
  input  logic         m_rel_tvalid,
  input  logic         m_rel_tready,
  input  logic [511:0] m_rel_tdata,
  input  logic [63:0]  m_rel_tkeep,
  input  logic         m_rel_tlast,
  input  logic [7:0]   m_rel_tuser
);

  import gcv_tb_pkg::*;

  entry_t      expected[$];
  bit          in_victim;
  logic [29:0] base;
  int          page;
  bit          presenting;
  longint      present_cycle;
  longint      last_progress;
  int          closed;
  int          opened;
  bit          taken_since_reset;
  bit          fault_done;
  longint      notice_seen[bit [25:0]];
  longint      entry_seen[bit [25:0]][$];

  initial begin
    expected.delete();
    in_victim = 0;
    base = '0;
    page = 0;
    presenting = 0;
    present_cycle = 0;
    last_progress = 0;
    closed = 1;
    opened = 0;
    taken_since_reset = 0;
    fault_done = 0;
    model_lost = 0;
  end

  // ===========================================================================
  // Verdicts an entry may get
  // ===========================================================================

  function automatic void judge(input entry_t entry, output bit live_ok, output bit dead_ok, output bit error_ok);
    int versions;
    live_ok = 0;
    dead_ok = 0;
    error_ok = 0;
    if (entry.unwritten) begin
      dead_ok = 1;
      return;
    end
    versions = version_count(entry.lba);
    for (int version = entry.min_version; version < versions; version++) begin
      if (version_ppa(entry.lba, version) == entry.ppa) live_ok = 1;
      else dead_ok = 1;
    end
    if (rresp_error_rlast.exists({segment_of(entry.lba), bank_of(entry.lba)})) begin
      if (rresp_error_rlast[{segment_of(entry.lba), bank_of(entry.lba)}] > entry.accepted) error_ok = 1;
    end
    if (ecc_suspect.exists({segment_of(entry.lba), bank_of(entry.lba), entry.lba[8:5]})) error_ok = 1;
  endfunction

  function automatic void count_entry(input entry_t entry, input bit live_ok, input bit dead_ok, input bit error_ok);
    int fetches;
    entries_judged++;
    if ((live_ok && dead_ok) || error_ok) entries_free++;
    if (fetch_bound_check && !entry.unwritten) begin
      fetches = 0;
      for (int index = entry.rlasts; index < rlasts_of(entry.lba); index++) begin
        if (rlast_cycles[{segment_of(entry.lba), bank_of(entry.lba)}][index] > entry.accepted + JOIN_CYCLES) fetches++;
      end
      if (fetches > fetches_waited_max) fetches_waited_max = fetches;
      if (fetches > 2) begin
        fail($sformatf("LBA %h accepted @%0d left after %0d fetches of its segment", entry.lba, entry.accepted, fetches));
      end
    end
  endfunction

  // Verdict of a lead probe by its offset from the probe's notice
  function automatic void note_probe(input entry_t entry, input bit live);
    int unsigned key;
    int          offset;
    key = entry.lba;
    if (entry.unwritten || !lead_probe.exists(key)) return;
    if (!lead_notice_cycle.exists(key)) begin
      fail($sformatf("probe LBA %h accepted @%0d judged before its notice", entry.lba, entry.accepted));
      return;
    end
    offset = int'(entry.accepted - lead_notice_cycle[key]);
    if (live) begin
      if (lead_live.exists(offset)) lead_live[offset]++;
      else lead_live[offset] = 1;
    end else begin
      if (lead_dead.exists(offset)) lead_dead[offset]++;
      else lead_dead[offset] = 1;
    end
  endfunction

  function automatic string describe(input entry_t entry);
    bit live_ok;
    bit dead_ok;
    bit error_ok;
    judge(entry, live_ok, dead_ok, error_ok);
    return $sformatf("LBA %h PPA %h accepted @%0d (live %0d, dead %0d, error %0d, last %0d)",
                     entry.lba, entry.ppa, entry.accepted, live_ok, dead_ok, error_ok, entry.last);
  endfunction

  function automatic void lose(input string message);
    fail(message);
    model_lost = 1;
  endfunction

  // ===========================================================================
  // Notices against entries of their segment
  // ===========================================================================

  function automatic void count_pair(input int offset);
    if (notice_pairs.exists(offset)) notice_pairs[offset]++;
    else notice_pairs[offset] = 1;
  endfunction

  // Called before the beat of the same edge, which then counts offset 0
  function automatic void accept_notice(input logic [31:0] lba);
    bit [25:0] key;
    key = {segment_of(lba), bank_of(lba)};
    notice_seen[key] = cycle;
    if (lead_probe.exists(lba)) lead_notice_cycle[lba] = cycle;
    if (entry_seen.exists(key)) begin
      foreach (entry_seen[key][index]) begin
        if (cycle - entry_seen[key][index] <= 2) count_pair(-int'(cycle - entry_seen[key][index]));
      end
    end
  endfunction

  function automatic void note_entry(input logic [31:0] lba);
    bit [25:0] key;
    key = {segment_of(lba), bank_of(lba)};
    if (notice_seen.exists(key) && cycle - notice_seen[key] <= 2) count_pair(int'(cycle - notice_seen[key]));
    if (!entry_seen.exists(key)) begin
      entry_seen[key].push_back(cycle);
      return;
    end
    while (entry_seen[key].size() > 0 && cycle - entry_seen[key][0] > 1) void'(entry_seen[key].pop_front());
    if (entry_seen[key].size() == 0 || entry_seen[key][$] != cycle) entry_seen[key].push_back(cycle);
  endfunction

  // ===========================================================================
  // Summary intake
  // ===========================================================================

  function automatic void accept_beat();
    entry_t entry;
    bit     live_ok;
    bit     dead_ok;
    bit     error_ok;
    if (!in_victim) begin
      base = s_sum_tuser[29:0];
      page = 0;
      in_victim = 1;
    end
    for (int index = 0; index < 8; index++) begin
      entry.lba = s_sum_tdata[32 * index +: 32];
      entry.ppa = base + 30'(page + index);
      entry.unwritten = (entry.lba == UNWRITTEN);
      entry.last = s_sum_tlast && (index == 7);
      entry.measure = summary_measure;
      entry.accepted = cycle;
      entry.min_version = min_version(entry.lba, cycle);
      entry.rlasts = rlasts_of(entry.lba);
      if (!entry.unwritten) begin
        note_entry(entry.lba);
        lookups_by_bank[bank_of(entry.lba)]++;
        if (lookups_by_word.exists({segment_of(entry.lba), bank_of(entry.lba), entry.lba[8:5]})) begin
          lookups_by_word[{segment_of(entry.lba), bank_of(entry.lba), entry.lba[8:5]}]++;
        end else begin
          lookups_by_word[{segment_of(entry.lba), bank_of(entry.lba), entry.lba[8:5]}] = 1;
        end
      end
      // Deliberate checker fault: expect a wrong PPA for one certainly live page
      if (inject_checker_fault && !fault_done && !entry.unwritten && beats_accepted > 20) begin
        judge(entry, live_ok, dead_ok, error_ok);
        if (live_ok && !dead_ok && !error_ok) begin
          entry.ppa = entry.ppa ^ 30'd1;
          fault_done = 1;
        end
      end
      expected.push_back(entry);
    end
    page += 8;
    if (s_sum_tlast) in_victim = 0;
    beats_accepted++;
    if (summary_measure) begin
      if (measure_beats == 0) measure_first_cycle = cycle;
      measure_last_cycle = cycle;
      measure_beats++;
    end
  endfunction

  // ===========================================================================
  // Relocation output
  // ===========================================================================

  // Consumes expected entries up to the one that the pair stands for
  function automatic void match_pair(input logic [31:0] lba, input logic [29:0] ppa, input bit error, inout bit ended);
    entry_t entry;
    bit     live_ok;
    bit     dead_ok;
    bit     error_ok;
    int     latency;
    forever begin
      if (expected.size() == 0) begin
        lose($sformatf("pair LBA %h PPA %h error %0d with no entry outstanding", lba, ppa, error));
        return;
      end
      entry = expected[0];
      judge(entry, live_ok, dead_ok, error_ok);
      if (!entry.unwritten && entry.lba == lba && entry.ppa == ppa && (error ? error_ok : live_ok)) begin
        void'(expected.pop_front());
        count_entry(entry, live_ok, dead_ok, error_ok);
        note_probe(entry, !error);
        latency = int'(present_cycle - entry.accepted);
        if (latency > latency_max_all) latency_max_all = latency;
        if (entry.measure && latency > measure_latency_max) measure_latency_max = latency;
        if (error) error_pairs_by_bank[bank_of(lba)]++;
        if (entry.last) ended = 1;
        return;
      end
      if (entry.last || !dead_ok) begin
        lose($sformatf("pair LBA %h PPA %h error %0d, expected %s", lba, ppa, error, describe(entry)));
        return;
      end
      void'(expected.pop_front());
      count_entry(entry, live_ok, dead_ok, error_ok);
      note_probe(entry, 0);
    end
  endfunction

  // The rest of the victim must be dead when a beat carries tlast
  function automatic void close_victim();
    entry_t entry;
    bit     live_ok;
    bit     dead_ok;
    bit     error_ok;
    forever begin
      if (expected.size() == 0) begin
        lose("tlast with no victim outstanding");
        return;
      end
      entry = expected.pop_front();
      judge(entry, live_ok, dead_ok, error_ok);
      count_entry(entry, live_ok, dead_ok, error_ok);
      note_probe(entry, 0);
      if (!dead_ok) begin
        lose($sformatf("tlast sent before live page %s", describe(entry)));
        return;
      end
      if (entry.last) return;
    end
  endfunction

  function automatic void check_beat();
    int          pairs;
    bit          ended;
    logic [31:0] lba;
    logic [29:0] ppa;
    pairs = 0;
    while (pairs < 8 && m_rel_tkeep[8 * pairs] === 1'b1) pairs++;
    if (pairs < 8 && m_rel_tkeep !== (64'd1 << (8 * pairs)) - 64'd1) begin
      lose($sformatf("tkeep %h is not packed from pair 0", m_rel_tkeep));
      return;
    end
    if (pairs == 8 && m_rel_tkeep !== '1) begin
      lose($sformatf("tkeep %h is not packed from pair 0", m_rel_tkeep));
      return;
    end
    if (pairs == 0 && m_rel_tlast !== 1'b1) begin
      lose("beat with no pair and no tlast");
      return;
    end
    ended = 0;
    for (int index = 0; index < pairs && !model_lost; index++) begin
      lba = m_rel_tdata[64 * index +: 32];
      ppa = m_rel_tdata[64 * index + 32 +: 30];
      if (m_rel_tdata[64 * index + 62 +: 2] !== 2'b00) begin
        lose($sformatf("pair %0d has bits 63:62 set", index));
      end else if (ended) begin
        lose($sformatf("pair LBA %h PPA %h follows the last page of its victim in one beat", lba, ppa));
      end else begin
        match_pair(lba, ppa, m_rel_tuser[index], ended);
      end
    end
    if (model_lost) return;
    if (m_rel_tlast === 1'b1 && !ended) begin
      close_victim();
    end else if (m_rel_tlast !== 1'b1 && ended) begin
      lose("the last page of a victim was sent without tlast");
    end
    pairs_sent += pairs;
    if (m_rel_tlast === 1'b1) victims_sent++;
  endfunction

  // ===========================================================================
  // Per cycle
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      closed = (closed < 1000) ? closed + 1 : closed;
      opened = 0;
      taken_since_reset = 0;
      if (closed > CORE_CLOSE_CYCLES && s_sum_tvalid && s_sum_tready !== 1'b0) begin
        fail("s_sum_tready not 0 while rst_n is low");
      end
      if (closed > CORE_CLOSE_CYCLES && s_upd_valid && s_upd_ready !== 1'b0) begin
        fail("s_upd_ready not 0 while rst_n is low");
      end
      expected.delete();
      notice_seen.delete();
      entry_seen.delete();
      entries_outstanding = 0;
      in_victim = 0;
      presenting = 0;
      last_progress = cycle;
    end else begin
      if (closed != 0) begin
        reset_release_cycle = cycle;
        closed = 0;
      end
      opened = (opened < 1000) ? opened + 1 : opened;
      if (opened > CORE_OPEN_CYCLES) begin
        if ($isunknown({s_sum_tready, s_upd_ready, m_rel_tvalid})) begin
          fail("s_sum_tready, s_upd_ready or m_rel_tvalid unknown after reset");
        end
        if (s_upd_ready !== 1'b1) begin
          fail("s_upd_ready low with the core out of reset");
        end
      end
      if (opened == CORE_OPEN_CYCLES + 1 && !taken_since_reset && s_sum_tready !== 1'b1) begin
        fail($sformatf("s_sum_tready still low %0d cycles after rst_n rose", CORE_OPEN_CYCLES));
      end

      if (m_rel_tvalid === 1'b1 && !presenting) begin
        presenting = 1;
        present_cycle = cycle;
      end
      if (m_rel_tvalid === 1'b1 && m_rel_tready) begin
        if (!model_lost) check_beat();
        presenting = 0;
        last_progress = cycle;
      end

      if (s_upd_valid && s_upd_ready === 1'b1) begin
        accept_notice(s_upd_lba);
      end

      if (s_sum_tvalid && s_sum_tready === 1'b1) begin
        accept_beat();
        taken_since_reset = 1;
      end

      if (expected.size() == 0) last_progress = cycle;
      entries_outstanding = expected.size();
      if (!model_lost && cycle - last_progress > progress_limit) begin
        lose($sformatf("no relocation beat for %0d cycles with %0d entries outstanding, next %s",
                       progress_limit, expected.size(), describe(expected[0])));
      end
    end
  end

endmodule
