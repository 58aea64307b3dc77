// -----------------------------------------------------------------------------
// gcv_tb_pkg.sv  Testbench constants, shared state and map memory
// -----------------------------------------------------------------------------

package gcv_tb_pkg;

  // ===========================================================================
  // Reset lengths and settling
  // ===========================================================================

  // Minimum assertion of each reset, in cycles of each clock
  localparam int CORE_RESET_CLK_CYCLES  = 32;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CLK_CYCLES  = 32;

  // Ports are closed from the second clk edge at which rst_n is low, and
  // ring_out from the eighth ring_clk edge at which ring_rst_n is low
  localparam int CORE_CLOSE_CYCLES      = 2;
  localparam int RING_CLOSE_CYCLES      = 8;

  // After either reset rises, ring requests are served from this many ring
  // cycles on, and s_upd_ready and m_map_rready are 1 within CORE_OPEN_CYCLES
  localparam int RING_RELEASE_CYCLES    = 16;
  localparam int CORE_OPEN_CYCLES       = 24;

  // ===========================================================================
  // Clocks and limits
  // ===========================================================================

  // Ring clock half periods in ps. The period of 5.003 ns keeps the phase to
  // clk drifting from cycle to cycle.
  localparam int RING_HIGH_PS           = 2501;
  localparam int RING_LOW_PS            = 2502;

  localparam int RING_TIMEOUT_CYCLES    = 64;

  // Cycles from a summary handshake to the tag compare of its entries, with
  // margin. An RLAST in that time ends a fetch that the lookup did not join.
  localparam int JOIN_CYCLES            = 9;
  localparam int HIT_LATENCY_LIMIT      = 20;
  localparam int THROUGHPUT_LIMIT       = 995;

  // Hit path from the summary handshake to m_rel_tvalid, with no contention
  localparam int HIT_PATH_CYCLES        = 18;

  // A notice reaches the partition pins this many cycles ahead of an entry
  // accepted at the same edge. An idle bank therefore gives the new mapping
  // to entries accepted up to this many edges before the notice, because a
  // lookup that read its set in the cycle the notice changed it compares
  // again.
  localparam int NOTICE_LEAD_CYCLES     = 2;

  // ===========================================================================
  // Encodings
  // ===========================================================================

  localparam logic [31:0] UNWRITTEN      = 32'hFFFF_FFFF;
  localparam logic [31:0] UNMAPPED       = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_BASE        = 32'h4743_0000;

  localparam logic [1:0]  CMD_READ       = 2'd0;
  localparam logic [1:0]  CMD_WRITE      = 2'd1;
  localparam logic [1:0]  CMD_READ_RESP  = 2'd2;
  localparam logic [1:0]  CMD_WRITE_RESP = 2'd3;

  // Head registers
  localparam int REG_ID           = 0;
  localparam int REG_MAP_BASE_LO  = 1;
  localparam int REG_MAP_BASE_HI  = 2;
  localparam int REG_BEATS_IN     = 3;
  localparam int REG_PAIRS_OUT    = 4;
  localparam int REG_NOTICES      = 5;
  localparam int REG_FETCHES      = 6;
  localparam int REG_RRESP_ERRORS = 7;
  localparam int REG_VICTIMS      = 8;

  // Bank registers
  localparam int REG_ECC_INJECT   = 1;
  localparam int REG_HITS         = 2;
  localparam int REG_MISSES       = 3;
  localparam int REG_JOINS        = 4;
  localparam int REG_CORRECTED    = 5;
  localparam int REG_UNCORRECTED  = 6;
  localparam int REG_FILL_ERRORS  = 7;
  localparam int REG_STALE        = 8;
  localparam int REG_BANK_NOTICES = 9;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [31:0]  user;
    logic         measure;
    int           gap;
    int           notices_before;
  } beat_t;

  typedef struct packed {
    logic [31:0]  lba;
    int           version;
    int           gap;
  } notice_t;

  typedef struct packed {
    logic [31:0]  lba;
    logic [31:0]  word;
  } planned_t;

  typedef struct packed {
    logic [31:0]  word;
    longint       written;
    longint       committed;
  } version_t;

  typedef struct packed {
    logic [31:0]  lba;
    logic [29:0]  ppa;
    logic         unwritten;
    logic         last;
    logic         measure;
    longint       accepted;
    int           min_version;
    int           rlasts;
  } entry_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ===========================================================================
  // Shared state
  // ===========================================================================

  logic         bench_clk;
  logic         bench_ring_clk;
  logic         bench_rst_n;
  logic         bench_ring_rst_n;
  string        test_name;
  longint       clk_half_ps;
  longint       ring_offset_ps;
  longint       cycle;
  longint       reset_release_cycle;
  int           error_count;
  bit           inject_checker_fault;

  // work queues of the sources
  beat_t        summary_queue[$];
  notice_t      notice_queue[$];
  bit           summary_measure;

  // knobs of the map memory and the sink
  int           ar_ready_percent;
  int           r_valid_percent;
  int           latency_min;
  int           latency_max;
  int           rresp_error_percent;
  int           early_percent;
  int           rel_ready_percent;
  logic [39:0]  map_base;

  // forward map with every version of each written LBA
  version_t     map_history[int unsigned][$];

  // cycle of the last RLAST of a burst with an RRESP error, by {seg, bank}
  longint       rresp_error_rlast[bit [25:0]];

  // RLASTs received for each {seg, bank}, and the bound of two fetches a
  // lookup may wait for under notices
  int           rlast_count[bit [25:0]];
  longint       rlast_cycles[bit [25:0]][$];
  bit           fetch_bound_check;
  int           fetches_waited_max;

  // map writes that the map slave sends as notices when it takes a fetch
  // of their segment, and the cycle of each segment's last fetch
  planned_t     fetch_notices[bit [25:0]][$];
  int           fetch_notices_pushed;
  longint       fetch_cycle[bit [25:0]];

  // Entries of a segment accepted at -2 to 2 edges from a notice to it
  int           notice_pairs[int];

  // Lookups whose verdict shows the notice lead: the accepting cycle of
  // each probe LBA's notice, and the verdicts by offset from it
  bit           lead_probe[int unsigned];
  longint       lead_notice_cycle[int unsigned];
  int           lead_live[int];
  int           lead_dead[int];

  // ECC injection: words that may read uncorrectable, by {seg, bank, word}
  bit           ecc_suspect[bit [29:0]];
  int           lookups_by_word[bit [29:0]];
  bit           ecc_watch[8];
  bit           ecc_watch_double[8];
  bit [29:0]    ecc_target[8];
  bit           ecc_target_valid[8];

  // ring requests from the sequencer
  bit           ring_request_pending;
  logic [43:0]  ring_request_frame;
  bit           ring_response_done;
  bit           ring_response_valid;
  logic [43:0]  ring_response_frame;
  logic [43:0]  ring_tolerated_frame;
  logic [43:0]  ring_tolerated_request;
  bit           ring_tolerated_valid;
  bit           ring_cancel;

  // ===========================================================================
  // Counts since the last core reset
  // ===========================================================================

  int           beats_accepted;
  int           pairs_sent;
  int           notices_accepted;
  int           victims_sent;
  int           bursts_requested;
  int           rresp_error_beats;
  int           map_outstanding;
  int           lookups_by_bank[8];
  int           notices_by_bank[8];
  int           error_pairs_by_bank[8];

  // workload figures
  longint       measure_first_cycle;
  longint       measure_last_cycle;
  int           measure_beats;
  int           measure_latency_max;
  int           latency_max_all;
  int           progress_limit;
  int           entries_judged;
  int           entries_free;
  bit           model_lost;
  int           entries_outstanding;
  bit           summary_busy;
  bit           notice_busy;

  // ===========================================================================
  // Hash and map layout
  // ===========================================================================

  function automatic logic [2:0] bank_of(input logic [31:0] lba);
    logic [2:0] fold;
    fold = {1'b0, lba[31:30]};
    for (int group = 0; group < 7; group++) begin
      fold = fold ^ lba[9 + 3 * group +: 3];
    end
    return lba[2:0] ^ fold;
  endfunction

  function automatic logic [22:0] segment_of(input logic [31:0] lba);
    return lba[31:9];
  endfunction

  // LBA held by entry index of segment seg in bank
  function automatic logic [31:0] lba_of(input logic [22:0] seg, input logic [2:0] bank, input logic [5:0] index);
    logic [31:0] lba;
    lba = {seg, index, 3'b000};
    lba[2:0] = bank ^ bank_of(lba);
    return lba;
  endfunction

  function automatic int rlasts_of(input logic [31:0] lba);
    if (!rlast_count.exists({segment_of(lba), bank_of(lba)})) return 0;
    return rlast_count[{segment_of(lba), bank_of(lba)}];
  endfunction

  function automatic logic [31:0] map_word(input logic [31:0] lba);
    int unsigned key;
    key = lba;
    if (!map_history.exists(key)) return UNMAPPED;
    if (map_history[key].size() == 0) return UNMAPPED;
    return map_history[key][map_history[key].size() - 1].word;
  endfunction

  // Returns the new version number. A write without a notice is seen at once
  // and must only touch LBAs that the block cannot hold yet.
  function automatic int map_write(input logic [31:0] lba, input logic [31:0] word, input bit quiet);
    int unsigned key;
    version_t version;
    key = lba;
    version.word = word;
    version.written = cycle;
    version.committed = quiet ? cycle - 1 : NEVER;
    map_history[key].push_back(version);
    return map_history[key].size() - 1;
  endfunction

  function automatic void map_commit(input logic [31:0] lba, input int version);
    int unsigned key;
    key = lba;
    if (version >= 0 && map_history.exists(key) && version < map_history[key].size()) begin
      map_history[key][version].committed = cycle;
    end
  endfunction

  // Oldest version an entry accepted in cycle accepted may see (-1: unmapped)
  function automatic int min_version(input logic [31:0] lba, input longint accepted);
    int unsigned key;
    key = lba;
    if (!map_history.exists(key)) return -1;
    for (int version = map_history[key].size() - 1; version >= 0; version--) begin
      if (map_history[key][version].committed < accepted) return version;
      if (map_history[key][version].written < reset_release_cycle) return version;
    end
    return -1;
  endfunction

  function automatic logic [29:0] version_ppa(input logic [31:0] lba, input int version);
    int unsigned key;
    key = lba;
    if (version < 0) return UNMAPPED[29:0];
    return map_history[key][version].word[29:0];
  endfunction

  function automatic int version_count(input logic [31:0] lba);
    int unsigned key;
    key = lba;
    if (!map_history.exists(key)) return 0;
    return map_history[key].size();
  endfunction

  // ===========================================================================
  // Ring frames
  // ===========================================================================

  function automatic logic [43:0] frame(input logic [1:0] command, input int node, input int register, input logic [31:0] data);
    return {command, 4'(node), 6'(register), data};
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR @%0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE max_latency_cycles %0d", latency_max_all);
    $display("FIGURE entries_checked %0d", entries_judged);
    $display("FIGURE entries_either_verdict %0d", entries_free);
    if (error_count == 0 && !model_lost) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void clear_counts();
    beats_accepted = 0;
    pairs_sent = 0;
    notices_accepted = 0;
    victims_sent = 0;
    bursts_requested = 0;
    rresp_error_beats = 0;
    map_outstanding = 0;
    for (int bank = 0; bank < 8; bank++) begin
      lookups_by_bank[bank] = 0;
      notices_by_bank[bank] = 0;
      error_pairs_by_bank[bank] = 0;
    end
  endfunction

endpackage
