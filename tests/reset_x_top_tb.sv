// -----------------------------------------------------------------------------
// reset_x_top_tb.sv  Four-state reset check of gcv_top outputs
// -----------------------------------------------------------------------------

module reset_x_top_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Minimum reset length of the specification, section 3.3
  localparam int RESET_CLK_CYCLES  = 32;
  localparam int RESET_RING_CYCLES = 6;

  // ring_out_valid is known from the eighth ring_clk edge of reset at the latest
  localparam int RING_CLOSE_EDGES  = 8;

  localparam int QUIET_CYCLES      = 200;
  localparam int TOGGLE_CYCLES     = 400;

  localparam realtime CLK_PERIOD   = 0.7407ns;
  localparam realtime RING_PERIOD  = 5.0ns;
  localparam realtime RING_OFFSET  = 1.913ns;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // ===========================================================================
  // Design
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

  // ===========================================================================
  // Inputs
  // ===========================================================================

  // Idle values, then random data and ready inputs with every valid held low
  bit toggling;

  initial begin
    toggling      = 0;
    s_sum_tvalid  = 1'b0;
    s_sum_tdata   = '0;
    s_sum_tlast   = 1'b0;
    s_sum_tuser   = '0;
    m_rel_tready  = 1'b1;
    m_map_arready = 1'b1;
    m_map_rvalid  = 1'b0;
    m_map_rid     = '0;
    m_map_rdata   = '0;
    m_map_rresp   = '0;
    m_map_rlast   = 1'b0;
    s_upd_valid   = 1'b0;
    s_upd_lba     = '0;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  end

  always @(posedge clk) begin
    if (toggling) begin
      s_sum_tdata   <= {8{$urandom}};
      s_sum_tlast   <= 1'($urandom);
      s_sum_tuser   <= $urandom;
      m_rel_tready  <= 1'($urandom);
      m_map_arready <= 1'($urandom);
      m_map_rid     <= 9'($urandom);
      m_map_rdata   <= {8{$urandom}};
      m_map_rresp   <= 2'($urandom);
      m_map_rlast   <= 1'($urandom);
      s_upd_lba     <= $urandom;
    end
  end

  always @(posedge ring_clk) begin
    if (toggling) begin
      ring_in_frame <= 44'({$urandom, $urandom});
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Control outputs of the port list in the Leyburn-GCV interface, section
  // 2.1. AXI payload and sideband (tdata, tkeep, tlast, tuser, the AR fields
  // and ring_out_frame) is qualified by its valid and only reported.
  bit    checking;
  bit    ring_checking;
  int    samples[string];
  int    unknown_samples[string];
  string phase;

  function automatic void sample(input string name, input bit unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown_samples[name] = 0;
    end
    samples[name]++;
    if (unknown) begin
      if (unknown_samples[name] == 0) begin
        $display("X on control output %s at %t (%s)", name, $realtime, phase);
      end
      unknown_samples[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample("s_sum_tready",  $isunknown(s_sum_tready));
      sample("m_rel_tvalid",  $isunknown(m_rel_tvalid));
      sample("m_map_arvalid", $isunknown(m_map_arvalid));
      sample("m_map_rready",  $isunknown(m_map_rready));
      sample("s_upd_ready",   $isunknown(s_upd_ready));
      sample("scan_out",      $isunknown(scan_out));
      sample("ring_scan_out", $isunknown(ring_scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      sample("ring_out_valid", $isunknown(ring_out_valid));
    end
  end

  task automatic report_data();
    $display("data m_rel_tdata     %0d of 512 bits unknown (%s)", $countbits(m_rel_tdata, 'x, 'z), phase);
    $display("data m_rel_tkeep     %0d of 64 bits unknown (%s)", $countbits(m_rel_tkeep, 'x, 'z), phase);
    $display("data m_rel_tlast     %0d of 1 bits unknown (%s)", $countbits(m_rel_tlast, 'x, 'z), phase);
    $display("data m_rel_tuser     %0d of 8 bits unknown (%s)", $countbits(m_rel_tuser, 'x, 'z), phase);
    $display("data m_map_araddr    %0d of 40 bits unknown (%s)", $countbits(m_map_araddr, 'x, 'z), phase);
    $display("data m_map_arid      %0d of 9 bits unknown (%s)", $countbits(m_map_arid, 'x, 'z), phase);
    $display("data m_map_arlen     %0d of 8 bits unknown (%s)", $countbits(m_map_arlen, 'x, 'z), phase);
    $display("data m_map_arsize    %0d of 3 bits unknown (%s)", $countbits(m_map_arsize, 'x, 'z), phase);
    $display("data m_map_arburst   %0d of 2 bits unknown (%s)", $countbits(m_map_arburst, 'x, 'z), phase);
    $display("data ring_out_frame  %0d of 44 bits unknown (%s)", $countbits(ring_out_frame, 'x, 'z), phase);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int failures;
  int ring_edges;
  bit asserted;

  always @(posedge ring_clk) begin
    if (asserted) ring_edges++;
    if (ring_edges >= RING_CLOSE_EDGES) ring_checking = checking;
  end

  initial begin
    failures = 0;
    ring_edges = 0;
    asserted = 0;
    checking = 0;
    ring_checking = 0;
    phase = "reset";
    $timeformat(-12, 0, " ps", 0);

    // Both resets fall after time 0, so the asynchronous clear sees an edge
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #1ps;

    // Every register and SRAM word must start unknown
    if (!$isunknown(dut.u_bank0.u_sram_0.u_macro.memory[0]) ||
        !$isunknown(dut.u_order.u_slot0.u_macro.memory[0]) ||
        !$isunknown(dut.u_reset_pipe.release_delay)) begin
      $display("RESET_X FAIL: the design does not start unknown");
      $error("known start state");
      $finish;
    end
    $display("start: registers and SRAM words unknown");

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = 1;
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    join
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %t", $realtime);

    phase = "idle after reset";
    checking = 1;
    repeat (QUIET_CYCLES) @(posedge clk);
    report_data();

    phase = "inputs toggling, valids low";
    toggling = 1;
    repeat (TOGGLE_CYCLES) @(posedge clk);
    report_data();

    checking = 0;
    ring_checking = 0;
    foreach (samples[name]) begin
      $display("control %s: %0d samples, %0d unknown", name, samples[name], unknown_samples[name]);
      if (unknown_samples[name] != 0) failures++;
    end
    if (samples.size() != 8) begin
      $display("only %0d of 8 control outputs sampled", samples.size());
      failures++;
    end
    if (failures == 0) begin
      $display("RESET_X PASS gcv_top: %0d control outputs known", samples.size());
    end else begin
      $display("RESET_X FAIL gcv_top: %0d control outputs unknown", failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
