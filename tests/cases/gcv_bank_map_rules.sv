// -----------------------------------------------------------------------------
// gcv_bank_map_rules.sv  Partition driven by the head's fetch and fill rules
// -----------------------------------------------------------------------------

module gcv_bank_map_rules
  import gcv_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   ring_clk,
  input  logic                                   rst_n,
  input  logic                                   ring_rst_n,
  input  logic [2:0]                             bank_id,

  input  logic [DSP_SLOTS-1:0]                   dsp_valid,
  input  logic [DSP_SLOTS*LBA_BITS-1:0]          dsp_lba,
  input  logic [DSP_SLOTS*PPA_BITS-1:0]          dsp_ppa,
  output logic [1:0]                             dsp_credit,

  output logic [LANES_PER_BANK-1:0]              res_valid,
  output logic [LANES_PER_BANK-1:0]              res_live,
  output logic [LANES_PER_BANK-1:0]              res_err,
  input  logic [3:0]                             res_credit,

  output logic                                   fch_valid,
  input  logic                                   fch_ready,
  output logic [5:0]                             fch_slot,
  output logic [SEGMENT_BITS-1:0]                fch_seg,

  input  logic                                   fil_valid,
  input  logic [5:0]                             fil_slot,
  input  logic [255:0]                           fil_data,
  input  logic                                   fil_last,
  input  logic                                   fil_err,

  input  logic                                   upd_valid,
  input  logic [SEGMENT_BITS-1:0]                upd_seg,

  input  logic                                   ring_in_valid,
  input  logic [FRAME_BITS-1:0]                  ring_in_frame,
  output logic                                   ring_out_valid,
  output logic [FRAME_BITS-1:0]                  ring_out_frame,

  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [1:0]                             scan_in,
  output logic [1:0]                             scan_out,
  input  logic                                   ring_scan_in,
  output logic                                   ring_scan_out
);

  // ---------------------------------------------------------------------------
  // Fetch and fill rules
  // ---------------------------------------------------------------------------

  // The pins carry what the head may send and nothing else. The head keeps
  // fch_ready low for two cycles after each cycle in which it is high, and
  // sends neither ready nor a beat while rst_n is low or in the first cycle
  // after. An R beat is passed on only for a slot whose request was taken
  // and whose RLAST has not come, and every other input stays free.
  logic        reset_held_n;
  logic [1:0]  ready_recent;
  logic        port_open;
  logic        fetch_ready;
  logic        fetch_taken;
  logic        fill_legal;
  logic [63:0] outstanding;

  assign port_open   = rst_n && reset_held_n;
  assign fetch_ready = fch_ready && port_open && (ready_recent == 2'b00);
  assign fetch_taken = fch_valid && fetch_ready;
  assign fill_legal  = fil_valid && port_open && outstanding[fil_slot];

  always_ff @(posedge clk) begin
    reset_held_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!port_open) begin
      ready_recent <= '0;
      outstanding  <= '0;
    end else begin
      ready_recent <= {ready_recent[0], fetch_ready};
      if (fill_legal && fil_last) begin
        outstanding[fil_slot] <= 1'b0;
      end
      if (fetch_taken) begin
        outstanding[fch_slot] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  gcv_bank u_bank (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (bank_id),
    .dsp_valid      (dsp_valid),
    .dsp_lba        (dsp_lba),
    .dsp_ppa        (dsp_ppa),
    .dsp_credit     (dsp_credit),
    .res_valid      (res_valid),
    .res_live       (res_live),
    .res_err        (res_err),
    .res_credit     (res_credit),
    .fch_valid      (fch_valid),
    .fch_ready      (fetch_ready),
    .fch_slot       (fch_slot),
    .fch_seg        (fch_seg),
    .fil_valid      (fill_legal),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_scan_in   (ring_scan_in),
    .ring_scan_out  (ring_scan_out)
  );

endmodule
