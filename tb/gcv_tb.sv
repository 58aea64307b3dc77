// -----------------------------------------------------------------------------
// gcv_tb.sv  Self-checking top-level testbench of gcv_top
// -----------------------------------------------------------------------------

module gcv_tb;

  import gcv_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real  period_ns;

  assign clk = bench_clk;
  assign ring_clk = bench_ring_clk;
  assign rst_n = bench_rst_n;
  assign ring_rst_n = bench_ring_rst_n;

  // Both resets fall at 1 ps, before the first edge of either clock, so the
  // asynchronous assertion acts from a random start as well.
  initial begin
    bench_clk = 0;
    bench_ring_clk = 0;
    bench_rst_n = 1;
    bench_ring_rst_n = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    clk_half_ps = longint'(period_ns * 500.0);
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) bench_clk = ~bench_clk;
  end

  // The ring clock starts at a random phase to clk
  initial begin
    ring_offset_ps = $urandom_range(4999, 10);
    #(ring_offset_ps * 1ps);
    forever begin
      bench_ring_clk = 1;
      #(RING_HIGH_PS * 1ps);
      bench_ring_clk = 0;
      #(RING_LOW_PS * 1ps);
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) clear_counts();
  end

  // ===========================================================================
  // Design and bench components
  // ===========================================================================

  logic         s_sum_tvalid;
  logic         s_sum_tready;
  logic [255:0] s_sum_tdata;
  logic         s_sum_tlast;
  logic [31:0]  s_sum_tuser;
  logic         m_rel_tvalid;
  logic         m_rel_tready;
  logic [511:0] m_rel_tdata;
  logic [63:0]  m_rel_tkeep;
  logic         m_rel_tlast;
  logic [7:0]   m_rel_tuser;
  logic         m_map_arvalid;
  logic         m_map_arready;
  logic [39:0]  m_map_araddr;
  logic [8:0]   m_map_arid;
  logic [7:0]   m_map_arlen;
  logic [2:0]   m_map_arsize;
  logic [1:0]   m_map_arburst;
  logic         m_map_rvalid;
  logic         m_map_rready;
  logic [8:0]   m_map_rid;
  logic [255:0] m_map_rdata;
  logic [1:0]   m_map_rresp;
  logic         m_map_rlast;
  logic         s_upd_valid;
  logic         s_upd_ready;
  logic [31:0]  s_upd_lba;
  logic         ring_in_valid;
  logic [43:0]  ring_in_frame;
  logic         ring_out_valid;
  logic [43:0]  ring_out_frame;
  logic [15:0]  scan_out;
  logic         ring_scan_out;

  gcv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_sum_tvalid   (s_sum_tvalid),
    .s_sum_tready   (s_sum_tready),
    .s_sum_tdata    (s_sum_tdata),
    .s_sum_tlast    (s_sum_tlast),
    .s_sum_tuser    (s_sum_tuser),
    .m_rel_tvalid   (m_rel_tvalid),
    .m_rel_tready   (m_rel_tready),
    .m_rel_tdata    (m_rel_tdata),
    .m_rel_tkeep    (m_rel_tkeep),
    .m_rel_tlast    (m_rel_tlast),
    .m_rel_tuser    (m_rel_tuser),
    .m_map_arvalid  (m_map_arvalid),
    .m_map_arready  (m_map_arready),
    .m_map_araddr   (m_map_araddr),
    .m_map_arid     (m_map_arid),
    .m_map_arlen    (m_map_arlen),
    .m_map_arsize   (m_map_arsize),
    .m_map_arburst  (m_map_arburst),
    .m_map_rvalid   (m_map_rvalid),
    .m_map_rready   (m_map_rready),
    .m_map_rid      (m_map_rid),
    .m_map_rdata    (m_map_rdata),
    .m_map_rresp    (m_map_rresp),
    .m_map_rlast    (m_map_rlast),
    .s_upd_valid    (s_upd_valid),
    .s_upd_ready    (s_upd_ready),
    .s_upd_lba      (s_upd_lba),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .ring_scan_in   (1'b0),
    .ring_scan_out  (ring_scan_out)
  );

  gcv_summary_source u_summary (
    .clk             (clk),
    .notice_accepted (s_upd_valid && s_upd_ready === 1'b1),
    .s_sum_tvalid    (s_sum_tvalid),
    .s_sum_tready    (s_sum_tready),
    .s_sum_tdata     (s_sum_tdata),
    .s_sum_tlast     (s_sum_tlast),
    .s_sum_tuser     (s_sum_tuser)
  );

  gcv_notice_source u_notice (
    .clk         (clk),
    .rst_n       (rst_n),
    .s_upd_valid (s_upd_valid),
    .s_upd_ready (s_upd_ready),
    .s_upd_lba   (s_upd_lba)
  );

  gcv_map_memory u_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_map_arvalid (m_map_arvalid),
    .m_map_arready (m_map_arready),
    .m_map_araddr  (m_map_araddr),
    .m_map_arid    (m_map_arid),
    .m_map_arlen   (m_map_arlen),
    .m_map_arsize  (m_map_arsize),
    .m_map_arburst (m_map_arburst),
    .m_map_rvalid  (m_map_rvalid),
    .m_map_rready  (m_map_rready),
    .m_map_rid     (m_map_rid),
    .m_map_rdata   (m_map_rdata),
    .m_map_rresp   (m_map_rresp),
    .m_map_rlast   (m_map_rlast)
  );

  gcv_reloc_sink u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .m_rel_tvalid (m_rel_tvalid),
    .m_rel_tready (m_rel_tready),
    .m_rel_tdata  (m_rel_tdata),
    .m_rel_tkeep  (m_rel_tkeep),
    .m_rel_tlast  (m_rel_tlast),
    .m_rel_tuser  (m_rel_tuser)
  );

  gcv_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  gcv_ref_model u_model (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_sum_tvalid (s_sum_tvalid),
    .s_sum_tready (s_sum_tready),
    .s_sum_tdata  (s_sum_tdata),
    .s_sum_tlast  (s_sum_tlast),
    .s_sum_tuser  (s_sum_tuser),
    .s_upd_valid  (s_upd_valid),
    .s_upd_ready  (s_upd_ready),
    .s_upd_lba    (s_upd_lba),
    .m_rel_tvalid (m_rel_tvalid),
    .m_rel_tready (m_rel_tready),
    .m_rel_tdata  (m_rel_tdata),
    .m_rel_tkeep  (m_rel_tkeep),
    .m_rel_tlast  (m_rel_tlast),
    .m_rel_tuser  (m_rel_tuser)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  int  seed;
  int  watchdog_cycles;
  bit  stopping;

  initial begin
    gcv_sequencer::sequencer runner;
    cycle = 0;
    reset_release_cycle = 0;
    error_count = 0;
    stopping = 0;
    summary_queue.delete();
    notice_queue.delete();
    map_history.delete();
    rresp_error_rlast.delete();
    rlast_count.delete();
    fetch_bound_check = 0;
    fetches_waited_max = 0;
    ecc_suspect.delete();
    lookups_by_word.delete();
    for (int bank = 0; bank < 8; bank++) begin
      ecc_watch[bank] = 0;
      ecc_watch_double[bank] = 0;
      ecc_target[bank] = '0;
      ecc_target_valid[bank] = 0;
    end
    ar_ready_percent = 100;
    r_valid_percent = 100;
    latency_min = 20;
    latency_max = 40;
    rresp_error_percent = 0;
    early_percent = 50;
    fetch_notices.delete();
    fetch_notices_pushed = 0;
    fetch_cycle.delete();
    rel_ready_percent = 100;
    map_base = '0;
    summary_busy = 0;
    notice_busy = 0;
    entries_outstanding = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    measure_beats = 0;
    measure_latency_max = 0;
    latency_max_all = 0;
    entries_judged = 0;
    entries_free = 0;
    clear_counts();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 200000;
    if (!$value$plusargs("progress_limit=%d", progress_limit)) progress_limit = 4000;
    inject_checker_fault = $test$plusargs("inject_checker_fault");
    void'($urandom(seed));
    runner = new();
    #1ps;
    runner.run(test_name);
  end

  // Watchdog
  initial begin
    #1ns;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Stop soon after the first error
  always @(posedge clk) begin
    if (error_count > 0 && !stopping) begin
      stopping = 1;
      fork
        begin
          repeat (200) @(posedge clk);
          finish_run();
        end
      join_none
    end
  end

endmodule
