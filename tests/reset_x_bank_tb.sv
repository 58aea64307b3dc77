// -----------------------------------------------------------------------------
// reset_x_bank_tb.sv  Four-state reset check of gcv_bank outputs
// -----------------------------------------------------------------------------

module reset_x_bank_tb;

  import gcv_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Minimum reset length of the specification, section 3.3
  localparam int RESET_CLK_CYCLES  = 32;
  localparam int RESET_RING_CYCLES = 6;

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

  localparam int LANES = LANES_PER_BANK;

  logic [DSP_SLOTS-1:0]          dsp_valid;
  logic [DSP_SLOTS*LBA_BITS-1:0] dsp_lba;
  logic [DSP_SLOTS*PPA_BITS-1:0] dsp_ppa;
  logic [1:0]                    dsp_credit;
  logic [LANES-1:0]              res_valid;
  logic [LANES-1:0]              res_live;
  logic [LANES-1:0]              res_err;
  logic [3:0]                    res_credit;
  logic                          fch_valid;
  logic                          fch_ready;
  logic [5:0]                    fch_slot;
  logic [SEGMENT_BITS-1:0]       fch_seg;
  logic                          fil_valid;
  logic [5:0]                    fil_slot;
  logic [255:0]                  fil_data;
  logic                          fil_last;
  logic                          fil_err;
  logic                          upd_valid;
  logic [SEGMENT_BITS-1:0]       upd_seg;
  logic                          ring_in_valid;
  logic [FRAME_BITS-1:0]         ring_in_frame;
  logic                          ring_out_valid;
  logic [FRAME_BITS-1:0]         ring_out_frame;
  logic [1:0]                    scan_out;
  logic                          ring_scan_out;

  gcv_bank dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (3'd5),
    .dsp_valid      (dsp_valid),
    .dsp_lba        (dsp_lba),
    .dsp_ppa        (dsp_ppa),
    .dsp_credit     (dsp_credit),
    .res_valid      (res_valid),
    .res_live       (res_live),
    .res_err        (res_err),
    .res_credit     (res_credit),
    .fch_valid      (fch_valid),
    .fch_ready      (fch_ready),
    .fch_slot       (fch_slot),
    .fch_seg        (fch_seg),
    .fil_valid      (fil_valid),
    .fil_slot       (fil_slot),
    .fil_data       (fil_data),
    .fil_last       (fil_last),
    .fil_err        (fil_err),
    .upd_valid      (upd_valid),
    .upd_seg        (upd_seg),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .ring_scan_in   (1'b0),
    .ring_scan_out  (ring_scan_out)
  );

  // ===========================================================================
  // Inputs
  // ===========================================================================

  // Idle values, then random data inputs with every valid and res_credit
  // held at 0. fch_ready pulses no more than once in three cycles, as the
  // head drives it.
  bit toggling;
  int ready_gap;

  initial begin
    toggling      = 0;
    ready_gap     = 0;
    dsp_valid     = '0;
    dsp_lba       = '0;
    dsp_ppa       = '0;
    res_credit    = '0;
    fch_ready     = 1'b0;
    fil_valid     = 1'b0;
    fil_slot      = '0;
    fil_data      = '0;
    fil_last      = 1'b0;
    fil_err       = 1'b0;
    upd_valid     = 1'b0;
    upd_seg       = '0;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  end

  always @(posedge clk) begin
    if (toggling) begin
      dsp_lba   <= {DSP_SLOTS{$urandom}};
      dsp_ppa   <= {DSP_SLOTS{30'($urandom)}};
      fil_slot  <= 6'($urandom);
      fil_data  <= {8{$urandom}};
      fil_last  <= 1'($urandom);
      fil_err   <= 1'($urandom);
      upd_seg   <= 23'($urandom);
      ready_gap <= (fch_ready || ready_gap != 0) ? (ready_gap + 1) % 3 : 0;
      fch_ready <= (ready_gap == 0 && !fch_ready) ? 1'($urandom) : 1'b0;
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
  // 9.1. Result flags and fetch fields are qualified by their valids and
  // only reported.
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
      sample("dsp_credit",    $isunknown(dsp_credit));
      sample("res_valid",     $isunknown(res_valid));
      sample("fch_valid",     $isunknown(fch_valid));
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
    $display("data res_live        %0d of %0d bits unknown (%s)", $countbits(res_live, 'x, 'z), LANES, phase);
    $display("data res_err         %0d of %0d bits unknown (%s)", $countbits(res_err, 'x, 'z), LANES, phase);
    $display("data fch_slot        %0d of 6 bits unknown (%s)", $countbits(fch_slot, 'x, 'z), phase);
    $display("data fch_seg         %0d of 23 bits unknown (%s)", $countbits(fch_seg, 'x, 'z), phase);
    $display("data ring_out_frame  %0d of 44 bits unknown (%s)", $countbits(ring_out_frame, 'x, 'z), phase);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The partition's resets are synchronous copies, so each changes just
  // after an edge of its own clock
  int failures;
  bit clk_done;
  bit ring_done;

  initial begin
    failures = 0;
    checking = 0;
    ring_checking = 0;
    clk_done = 0;
    ring_done = 0;
    phase = "reset";
    $timeformat(-12, 0, " ps", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1ps;

    // Every register and SRAM word must start unknown
    if (!$isunknown(dut.u_sram_0.u_macro.memory[0]) || !$isunknown(dut.reset_n)) begin
      $display("RESET_X FAIL: the design does not start unknown");
      $error("known start state");
      $finish;
    end
    $display("start: registers and SRAM words unknown");

    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        clk_done = 1;
      end
      begin
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        ring_done = 1;
      end
    join
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %t", $realtime);
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("ring_rst_n released at %t", $realtime);
      end
    join_none

    // Checks start at the first edge of each clock after its reset pin rises
    phase = "idle after reset";
    @(posedge clk);
    checking = 1;
    @(posedge ring_clk);
    ring_checking = 1;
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
    if (samples.size() != 6) begin
      $display("only %0d of 6 control outputs sampled", samples.size());
      failures++;
    end
    if (failures == 0) begin
      $display("RESET_X PASS gcv_bank: %0d control outputs known", samples.size());
    end else begin
      $display("RESET_X FAIL gcv_bank: %0d control outputs unknown", failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
