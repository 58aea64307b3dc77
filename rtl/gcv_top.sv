// -----------------------------------------------------------------------------
// gcv_top.sv  Leyburn-GCV top level: head, spine and eight banks
// -----------------------------------------------------------------------------

module gcv_top
  import gcv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  s_sum_tvalid,
  output logic                  s_sum_tready,
  input  logic [255:0]          s_sum_tdata,
  input  logic                  s_sum_tlast,
  input  logic [31:0]           s_sum_tuser,

  output logic                  m_rel_tvalid,
  input  logic                  m_rel_tready,
  output logic [511:0]          m_rel_tdata,
  output logic [63:0]           m_rel_tkeep,
  output logic                  m_rel_tlast,
  output logic [7:0]            m_rel_tuser,

  output logic                  m_map_arvalid,
  input  logic                  m_map_arready,
  output logic [39:0]           m_map_araddr,
  output logic [8:0]            m_map_arid,
  output logic [7:0]            m_map_arlen,
  output logic [2:0]            m_map_arsize,
  output logic [1:0]            m_map_arburst,
  input  logic                  m_map_rvalid,
  output logic                  m_map_rready,
  input  logic [8:0]            m_map_rid,
  input  logic [255:0]          m_map_rdata,
  input  logic [1:0]            m_map_rresp,
  input  logic                  m_map_rlast,

  input  logic                  s_upd_valid,
  output logic                  s_upd_ready,
  input  logic [31:0]           s_upd_lba,

  input  logic                  ring_in_valid,
  input  logic [FRAME_BITS-1:0] ring_in_frame,
  output logic                  ring_out_valid,
  output logic [FRAME_BITS-1:0] ring_out_frame,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,
  input  logic                  ring_scan_in,
  output logic                  ring_scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic head_rst_n;
  logic spine_rst_n;
  logic port_enable;
  logic head_ring_rst_n;
  logic spine_ring_rst_n;

  gcv_reset_pipe u_reset_pipe (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .head_rst_n       (head_rst_n),
    .spine_rst_n      (spine_rst_n),
    .port_enable      (port_enable),
    .head_ring_rst_n  (head_ring_rst_n),
    .spine_ring_rst_n (spine_ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [7:0]                                 launch_valid;
  logic [7:0][2:0]                            launch_bank;
  logic [7:0][1:0]                            launch_rank;
  logic [7:0][31:0]                           launch_lba;
  logic [29:0]                                launch_base;
  logic [BANKS-1:0][1:0]                      credit_return;

  logic [BANKS-1:0][LANES_PER_BANK-1:0]       result_valid;
  logic [BANKS-1:0][LANES_PER_BANK-1:0]       result_live;
  logic [BANKS-1:0][LANES_PER_BANK-1:0]       result_error;
  logic [BANKS-1:0][3:0]                      result_credit;

  logic [BANKS-1:0]                           request_valid;
  logic [BANKS-1:0]                           request_ready;
  logic [BANKS-1:0][5:0]                      request_slot;
  logic [BANKS-1:0][SEGMENT_BITS-1:0]         request_segment;

  logic                                       fill_valid;
  logic [2:0]                                 fill_bank;
  logic [5:0]                                 fill_slot;
  logic [255:0]                               fill_data;
  logic                                       fill_last;
  logic                                       fill_error;

  logic [BANKS-1:0]                           notice_valid;
  logic [SEGMENT_BITS-1:0]                    notice_segment;

  logic                                       order_write_enable;
  logic [6:0]                                 order_write_address;
  logic [7:0][63:0]                           order_write_data;
  logic                                       order_read_enable;
  logic [6:0]                                 order_read_address;
  logic [7:0][63:0]                           order_read_data;
  logic                                       order_free;

  logic [39:0]                                map_base;
  logic                                       beat_accepted;
  logic [3:0]                                 pairs_sent;
  logic                                       victim_sent;
  logic                                       notice_accepted;
  logic                                       fetch_issued;
  logic                                       error_beat;

  logic                                       head_ring_valid;
  logic [FRAME_BITS-1:0]                      head_ring_frame;

  gcv_front u_front (
    .clk                 (clk),
    .rst_n               (head_rst_n),
    .port_enable         (port_enable),
    .s_sum_tvalid        (s_sum_tvalid),
    .s_sum_tready        (s_sum_tready),
    .s_sum_tdata         (s_sum_tdata),
    .s_sum_tlast         (s_sum_tlast),
    .s_sum_tuser         (s_sum_tuser),
    .credit_return       (credit_return),
    .launch_valid        (launch_valid),
    .launch_bank         (launch_bank),
    .launch_rank         (launch_rank),
    .launch_lba          (launch_lba),
    .launch_base         (launch_base),
    .order_write_enable  (order_write_enable),
    .order_write_address (order_write_address),
    .order_write_data    (order_write_data),
    .order_free          (order_free),
    .beat_accepted       (beat_accepted)
  );

  gcv_order u_order (
    .clk           (clk),
    .write_enable  (order_write_enable),
    .write_address (order_write_address),
    .write_data    (order_write_data),
    .read_enable   (order_read_enable),
    .read_address  (order_read_address),
    .read_data     (order_read_data)
  );

  gcv_merge u_merge (
    .clk                (clk),
    .rst_n              (head_rst_n),
    .result_valid       (result_valid),
    .result_live        (result_live),
    .result_error       (result_error),
    .result_credit      (result_credit),
    .order_written      (order_write_enable),
    .order_read_enable  (order_read_enable),
    .order_read_address (order_read_address),
    .order_read_data    (order_read_data),
    .order_free         (order_free),
    .m_rel_tvalid       (m_rel_tvalid),
    .m_rel_tready       (m_rel_tready),
    .m_rel_tdata        (m_rel_tdata),
    .m_rel_tkeep        (m_rel_tkeep),
    .m_rel_tlast        (m_rel_tlast),
    .m_rel_tuser        (m_rel_tuser),
    .pairs_sent         (pairs_sent),
    .victim_sent        (victim_sent)
  );

  gcv_fetch u_fetch (
    .clk             (clk),
    .rst_n           (head_rst_n),
    .map_base        (map_base),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_slot    (request_slot),
    .request_segment (request_segment),
    .m_map_arvalid   (m_map_arvalid),
    .m_map_arready   (m_map_arready),
    .m_map_araddr    (m_map_araddr),
    .m_map_arid      (m_map_arid),
    .m_map_arlen     (m_map_arlen),
    .m_map_arsize    (m_map_arsize),
    .m_map_arburst   (m_map_arburst),
    .m_map_rvalid    (m_map_rvalid),
    .m_map_rready    (m_map_rready),
    .m_map_rid       (m_map_rid),
    .m_map_rdata     (m_map_rdata),
    .m_map_rresp     (m_map_rresp),
    .m_map_rlast     (m_map_rlast),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fetch_issued    (fetch_issued),
    .error_beat      (error_beat)
  );

  gcv_notice u_notice (
    .clk             (clk),
    .rst_n           (head_rst_n),
    .port_enable     (port_enable),
    .s_upd_valid     (s_upd_valid),
    .s_upd_ready     (s_upd_ready),
    .s_upd_lba       (s_upd_lba),
    .notice_valid    (notice_valid),
    .notice_segment  (notice_segment),
    .notice_accepted (notice_accepted)
  );

  gcv_top_regs u_top_regs (
    .clk             (clk),
    .rst_n           (head_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (head_ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_frame   (ring_in_frame),
    .ring_out_valid  (head_ring_valid),
    .ring_out_frame  (head_ring_frame),
    .map_base        (map_base),
    .beats_inc       (beat_accepted),
    .pairs_inc       (pairs_sent),
    .notice_inc      (notice_accepted),
    .fetch_inc       (fetch_issued),
    .rresp_error_inc (error_beat),
    .victim_inc      (victim_sent)
  );

  // ---------------------------------------------------------------------------
  // Spine taps and banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                           bank_rst_n;
  logic [BANKS-1:0]                           bank_ring_rst_n;
  logic [BANKS-1:0][DSP_SLOTS-1:0]            bank_dsp_valid;
  logic [BANKS-1:0][DSP_SLOTS*LBA_BITS-1:0]   bank_dsp_lba;
  logic [BANKS-1:0][DSP_SLOTS*PPA_BITS-1:0]   bank_dsp_ppa;
  logic [BANKS-1:0][1:0]                      bank_dsp_credit;
  logic [BANKS-1:0][LANES_PER_BANK-1:0]       bank_res_valid;
  logic [BANKS-1:0][LANES_PER_BANK-1:0]       bank_res_live;
  logic [BANKS-1:0][LANES_PER_BANK-1:0]       bank_res_err;
  logic [BANKS-1:0][3:0]                      bank_res_credit;
  logic [BANKS-1:0]                           bank_fch_valid;
  logic [BANKS-1:0]                           bank_fch_ready;
  logic [BANKS-1:0][5:0]                      bank_fch_slot;
  logic [BANKS-1:0][SEGMENT_BITS-1:0]         bank_fch_seg;
  logic [BANKS-1:0]                           bank_fil_valid;
  logic [BANKS-1:0][5:0]                      bank_fil_slot;
  logic [BANKS-1:0][255:0]                    bank_fil_data;
  logic [BANKS-1:0]                           bank_fil_last;
  logic [BANKS-1:0]                           bank_fil_err;
  logic [BANKS-1:0]                           bank_upd_valid;
  logic [BANKS-1:0][SEGMENT_BITS-1:0]         bank_upd_seg;
  logic [BANKS-1:0]                           bank_ring_valid;
  logic [BANKS-1:0][FRAME_BITS-1:0]           bank_ring_frame;
  logic [BANKS-1:0]                           bank_ring_scan;
  logic [BANKS-1:0]                           fill_forward_valid;
  logic [BANKS-1:0][2:0]                      fill_forward_bank;

  // The broadcast is registered once near the middle of the spine, so the
  // run from the front end to the farthest tap takes two cycles for every
  // bank alike.
  logic [7:0]                                 repeat_valid;
  logic [7:0][2:0]                            repeat_bank;
  logic [7:0][1:0]                            repeat_rank;
  logic [7:0][31:0]                           repeat_lba;
  logic [29:0]                                repeat_base;

  gcv_repeater u_repeater (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .launch_valid (launch_valid),
    .launch_bank  (launch_bank),
    .launch_rank  (launch_rank),
    .launch_lba   (launch_lba),
    .launch_base  (launch_base),
    .repeat_valid (repeat_valid),
    .repeat_bank  (repeat_bank),
    .repeat_rank  (repeat_rank),
    .repeat_lba   (repeat_lba),
    .repeat_base  (repeat_base)
  );

  // Fills travel east one column a cycle. The head feeds the taps of
  // u_bank0 and u_bank7, and each south tap feeds both taps of the next
  // column.
  gcv_tap u_tap0 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd0),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[0]),
    .result_valid    (result_valid[0]),
    .result_live     (result_live[0]),
    .result_error    (result_error[0]),
    .result_credit   (result_credit[0]),
    .request_valid   (request_valid[0]),
    .request_ready   (request_ready[0]),
    .request_slot    (request_slot[0]),
    .request_segment (request_segment[0]),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .forward_valid   (fill_forward_valid[0]),
    .forward_bank    (fill_forward_bank[0]),
    .notice_valid    (notice_valid[0]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[0]),
    .bank_ring_rst_n (bank_ring_rst_n[0]),
    .dsp_valid       (bank_dsp_valid[0]),
    .dsp_lba         (bank_dsp_lba[0]),
    .dsp_ppa         (bank_dsp_ppa[0]),
    .dsp_credit      (bank_dsp_credit[0]),
    .res_valid       (bank_res_valid[0]),
    .res_live        (bank_res_live[0]),
    .res_err         (bank_res_err[0]),
    .res_credit      (bank_res_credit[0]),
    .fch_valid       (bank_fch_valid[0]),
    .fch_ready       (bank_fch_ready[0]),
    .fch_slot        (bank_fch_slot[0]),
    .fch_seg         (bank_fch_seg[0]),
    .fil_valid       (bank_fil_valid[0]),
    .fil_slot        (bank_fil_slot[0]),
    .fil_data        (bank_fil_data[0]),
    .fil_last        (bank_fil_last[0]),
    .fil_err         (bank_fil_err[0]),
    .upd_valid       (bank_upd_valid[0]),
    .upd_seg         (bank_upd_seg[0])
  );

  gcv_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[0]),
    .ring_rst_n     (bank_ring_rst_n[0]),
    .bank_id        (3'd0),
    .dsp_valid      (bank_dsp_valid[0]),
    .dsp_lba        (bank_dsp_lba[0]),
    .dsp_ppa        (bank_dsp_ppa[0]),
    .dsp_credit     (bank_dsp_credit[0]),
    .res_valid      (bank_res_valid[0]),
    .res_live       (bank_res_live[0]),
    .res_err        (bank_res_err[0]),
    .res_credit     (bank_res_credit[0]),
    .fch_valid      (bank_fch_valid[0]),
    .fch_ready      (bank_fch_ready[0]),
    .fch_slot       (bank_fch_slot[0]),
    .fch_seg        (bank_fch_seg[0]),
    .fil_valid      (bank_fil_valid[0]),
    .fil_slot       (bank_fil_slot[0]),
    .fil_data       (bank_fil_data[0]),
    .fil_last       (bank_fil_last[0]),
    .fil_err        (bank_fil_err[0]),
    .upd_valid      (bank_upd_valid[0]),
    .upd_seg        (bank_upd_seg[0]),
    .ring_in_valid  (head_ring_valid),
    .ring_in_frame  (head_ring_frame),
    .ring_out_valid (bank_ring_valid[0]),
    .ring_out_frame (bank_ring_frame[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .ring_scan_in   (ring_scan_in),
    .ring_scan_out  (bank_ring_scan[0])
  );

  gcv_tap u_tap1 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd1),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[1]),
    .result_valid    (result_valid[1]),
    .result_live     (result_live[1]),
    .result_error    (result_error[1]),
    .result_credit   (result_credit[1]),
    .request_valid   (request_valid[1]),
    .request_ready   (request_ready[1]),
    .request_slot    (request_slot[1]),
    .request_segment (request_segment[1]),
    .fill_valid      (fill_forward_valid[0]),
    .fill_bank       (fill_forward_bank[0]),
    .fill_slot       (bank_fil_slot[0]),
    .fill_data       (bank_fil_data[0]),
    .fill_last       (bank_fil_last[0]),
    .fill_error      (bank_fil_err[0]),
    .forward_valid   (fill_forward_valid[1]),
    .forward_bank    (fill_forward_bank[1]),
    .notice_valid    (notice_valid[1]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[1]),
    .bank_ring_rst_n (bank_ring_rst_n[1]),
    .dsp_valid       (bank_dsp_valid[1]),
    .dsp_lba         (bank_dsp_lba[1]),
    .dsp_ppa         (bank_dsp_ppa[1]),
    .dsp_credit      (bank_dsp_credit[1]),
    .res_valid       (bank_res_valid[1]),
    .res_live        (bank_res_live[1]),
    .res_err         (bank_res_err[1]),
    .res_credit      (bank_res_credit[1]),
    .fch_valid       (bank_fch_valid[1]),
    .fch_ready       (bank_fch_ready[1]),
    .fch_slot        (bank_fch_slot[1]),
    .fch_seg         (bank_fch_seg[1]),
    .fil_valid       (bank_fil_valid[1]),
    .fil_slot        (bank_fil_slot[1]),
    .fil_data        (bank_fil_data[1]),
    .fil_last        (bank_fil_last[1]),
    .fil_err         (bank_fil_err[1]),
    .upd_valid       (bank_upd_valid[1]),
    .upd_seg         (bank_upd_seg[1])
  );

  gcv_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[1]),
    .ring_rst_n     (bank_ring_rst_n[1]),
    .bank_id        (3'd1),
    .dsp_valid      (bank_dsp_valid[1]),
    .dsp_lba        (bank_dsp_lba[1]),
    .dsp_ppa        (bank_dsp_ppa[1]),
    .dsp_credit     (bank_dsp_credit[1]),
    .res_valid      (bank_res_valid[1]),
    .res_live       (bank_res_live[1]),
    .res_err        (bank_res_err[1]),
    .res_credit     (bank_res_credit[1]),
    .fch_valid      (bank_fch_valid[1]),
    .fch_ready      (bank_fch_ready[1]),
    .fch_slot       (bank_fch_slot[1]),
    .fch_seg        (bank_fch_seg[1]),
    .fil_valid      (bank_fil_valid[1]),
    .fil_slot       (bank_fil_slot[1]),
    .fil_data       (bank_fil_data[1]),
    .fil_last       (bank_fil_last[1]),
    .fil_err        (bank_fil_err[1]),
    .upd_valid      (bank_upd_valid[1]),
    .upd_seg        (bank_upd_seg[1]),
    .ring_in_valid  (bank_ring_valid[0]),
    .ring_in_frame  (bank_ring_frame[0]),
    .ring_out_valid (bank_ring_valid[1]),
    .ring_out_frame (bank_ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .ring_scan_in   (bank_ring_scan[0]),
    .ring_scan_out  (bank_ring_scan[1])
  );

  gcv_tap u_tap2 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd2),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[2]),
    .result_valid    (result_valid[2]),
    .result_live     (result_live[2]),
    .result_error    (result_error[2]),
    .result_credit   (result_credit[2]),
    .request_valid   (request_valid[2]),
    .request_ready   (request_ready[2]),
    .request_slot    (request_slot[2]),
    .request_segment (request_segment[2]),
    .fill_valid      (fill_forward_valid[1]),
    .fill_bank       (fill_forward_bank[1]),
    .fill_slot       (bank_fil_slot[1]),
    .fill_data       (bank_fil_data[1]),
    .fill_last       (bank_fil_last[1]),
    .fill_error      (bank_fil_err[1]),
    .forward_valid   (fill_forward_valid[2]),
    .forward_bank    (fill_forward_bank[2]),
    .notice_valid    (notice_valid[2]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[2]),
    .bank_ring_rst_n (bank_ring_rst_n[2]),
    .dsp_valid       (bank_dsp_valid[2]),
    .dsp_lba         (bank_dsp_lba[2]),
    .dsp_ppa         (bank_dsp_ppa[2]),
    .dsp_credit      (bank_dsp_credit[2]),
    .res_valid       (bank_res_valid[2]),
    .res_live        (bank_res_live[2]),
    .res_err         (bank_res_err[2]),
    .res_credit      (bank_res_credit[2]),
    .fch_valid       (bank_fch_valid[2]),
    .fch_ready       (bank_fch_ready[2]),
    .fch_slot        (bank_fch_slot[2]),
    .fch_seg         (bank_fch_seg[2]),
    .fil_valid       (bank_fil_valid[2]),
    .fil_slot        (bank_fil_slot[2]),
    .fil_data        (bank_fil_data[2]),
    .fil_last        (bank_fil_last[2]),
    .fil_err         (bank_fil_err[2]),
    .upd_valid       (bank_upd_valid[2]),
    .upd_seg         (bank_upd_seg[2])
  );

  gcv_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[2]),
    .ring_rst_n     (bank_ring_rst_n[2]),
    .bank_id        (3'd2),
    .dsp_valid      (bank_dsp_valid[2]),
    .dsp_lba        (bank_dsp_lba[2]),
    .dsp_ppa        (bank_dsp_ppa[2]),
    .dsp_credit     (bank_dsp_credit[2]),
    .res_valid      (bank_res_valid[2]),
    .res_live       (bank_res_live[2]),
    .res_err        (bank_res_err[2]),
    .res_credit     (bank_res_credit[2]),
    .fch_valid      (bank_fch_valid[2]),
    .fch_ready      (bank_fch_ready[2]),
    .fch_slot       (bank_fch_slot[2]),
    .fch_seg        (bank_fch_seg[2]),
    .fil_valid      (bank_fil_valid[2]),
    .fil_slot       (bank_fil_slot[2]),
    .fil_data       (bank_fil_data[2]),
    .fil_last       (bank_fil_last[2]),
    .fil_err        (bank_fil_err[2]),
    .upd_valid      (bank_upd_valid[2]),
    .upd_seg        (bank_upd_seg[2]),
    .ring_in_valid  (bank_ring_valid[1]),
    .ring_in_frame  (bank_ring_frame[1]),
    .ring_out_valid (bank_ring_valid[2]),
    .ring_out_frame (bank_ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .ring_scan_in   (bank_ring_scan[1]),
    .ring_scan_out  (bank_ring_scan[2])
  );

  gcv_tap u_tap3 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd3),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[3]),
    .result_valid    (result_valid[3]),
    .result_live     (result_live[3]),
    .result_error    (result_error[3]),
    .result_credit   (result_credit[3]),
    .request_valid   (request_valid[3]),
    .request_ready   (request_ready[3]),
    .request_slot    (request_slot[3]),
    .request_segment (request_segment[3]),
    .fill_valid      (fill_forward_valid[2]),
    .fill_bank       (fill_forward_bank[2]),
    .fill_slot       (bank_fil_slot[2]),
    .fill_data       (bank_fil_data[2]),
    .fill_last       (bank_fil_last[2]),
    .fill_error      (bank_fil_err[2]),
    .forward_valid   (fill_forward_valid[3]),
    .forward_bank    (fill_forward_bank[3]),
    .notice_valid    (notice_valid[3]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[3]),
    .bank_ring_rst_n (bank_ring_rst_n[3]),
    .dsp_valid       (bank_dsp_valid[3]),
    .dsp_lba         (bank_dsp_lba[3]),
    .dsp_ppa         (bank_dsp_ppa[3]),
    .dsp_credit      (bank_dsp_credit[3]),
    .res_valid       (bank_res_valid[3]),
    .res_live        (bank_res_live[3]),
    .res_err         (bank_res_err[3]),
    .res_credit      (bank_res_credit[3]),
    .fch_valid       (bank_fch_valid[3]),
    .fch_ready       (bank_fch_ready[3]),
    .fch_slot        (bank_fch_slot[3]),
    .fch_seg         (bank_fch_seg[3]),
    .fil_valid       (bank_fil_valid[3]),
    .fil_slot        (bank_fil_slot[3]),
    .fil_data        (bank_fil_data[3]),
    .fil_last        (bank_fil_last[3]),
    .fil_err         (bank_fil_err[3]),
    .upd_valid       (bank_upd_valid[3]),
    .upd_seg         (bank_upd_seg[3])
  );

  gcv_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[3]),
    .ring_rst_n     (bank_ring_rst_n[3]),
    .bank_id        (3'd3),
    .dsp_valid      (bank_dsp_valid[3]),
    .dsp_lba        (bank_dsp_lba[3]),
    .dsp_ppa        (bank_dsp_ppa[3]),
    .dsp_credit     (bank_dsp_credit[3]),
    .res_valid      (bank_res_valid[3]),
    .res_live       (bank_res_live[3]),
    .res_err        (bank_res_err[3]),
    .res_credit     (bank_res_credit[3]),
    .fch_valid      (bank_fch_valid[3]),
    .fch_ready      (bank_fch_ready[3]),
    .fch_slot       (bank_fch_slot[3]),
    .fch_seg        (bank_fch_seg[3]),
    .fil_valid      (bank_fil_valid[3]),
    .fil_slot       (bank_fil_slot[3]),
    .fil_data       (bank_fil_data[3]),
    .fil_last       (bank_fil_last[3]),
    .fil_err        (bank_fil_err[3]),
    .upd_valid      (bank_upd_valid[3]),
    .upd_seg        (bank_upd_seg[3]),
    .ring_in_valid  (bank_ring_valid[2]),
    .ring_in_frame  (bank_ring_frame[2]),
    .ring_out_valid (bank_ring_valid[3]),
    .ring_out_frame (bank_ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .ring_scan_in   (bank_ring_scan[2]),
    .ring_scan_out  (bank_ring_scan[3])
  );

  gcv_tap u_tap4 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd4),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[4]),
    .result_valid    (result_valid[4]),
    .result_live     (result_live[4]),
    .result_error    (result_error[4]),
    .result_credit   (result_credit[4]),
    .request_valid   (request_valid[4]),
    .request_ready   (request_ready[4]),
    .request_slot    (request_slot[4]),
    .request_segment (request_segment[4]),
    .fill_valid      (fill_forward_valid[2]),
    .fill_bank       (fill_forward_bank[2]),
    .fill_slot       (bank_fil_slot[2]),
    .fill_data       (bank_fil_data[2]),
    .fill_last       (bank_fil_last[2]),
    .fill_error      (bank_fil_err[2]),
    .forward_valid   (fill_forward_valid[4]),
    .forward_bank    (fill_forward_bank[4]),
    .notice_valid    (notice_valid[4]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[4]),
    .bank_ring_rst_n (bank_ring_rst_n[4]),
    .dsp_valid       (bank_dsp_valid[4]),
    .dsp_lba         (bank_dsp_lba[4]),
    .dsp_ppa         (bank_dsp_ppa[4]),
    .dsp_credit      (bank_dsp_credit[4]),
    .res_valid       (bank_res_valid[4]),
    .res_live        (bank_res_live[4]),
    .res_err         (bank_res_err[4]),
    .res_credit      (bank_res_credit[4]),
    .fch_valid       (bank_fch_valid[4]),
    .fch_ready       (bank_fch_ready[4]),
    .fch_slot        (bank_fch_slot[4]),
    .fch_seg         (bank_fch_seg[4]),
    .fil_valid       (bank_fil_valid[4]),
    .fil_slot        (bank_fil_slot[4]),
    .fil_data        (bank_fil_data[4]),
    .fil_last        (bank_fil_last[4]),
    .fil_err         (bank_fil_err[4]),
    .upd_valid       (bank_upd_valid[4]),
    .upd_seg         (bank_upd_seg[4])
  );

  gcv_bank u_bank4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[4]),
    .ring_rst_n     (bank_ring_rst_n[4]),
    .bank_id        (3'd4),
    .dsp_valid      (bank_dsp_valid[4]),
    .dsp_lba        (bank_dsp_lba[4]),
    .dsp_ppa        (bank_dsp_ppa[4]),
    .dsp_credit     (bank_dsp_credit[4]),
    .res_valid      (bank_res_valid[4]),
    .res_live       (bank_res_live[4]),
    .res_err        (bank_res_err[4]),
    .res_credit     (bank_res_credit[4]),
    .fch_valid      (bank_fch_valid[4]),
    .fch_ready      (bank_fch_ready[4]),
    .fch_slot       (bank_fch_slot[4]),
    .fch_seg        (bank_fch_seg[4]),
    .fil_valid      (bank_fil_valid[4]),
    .fil_slot       (bank_fil_slot[4]),
    .fil_data       (bank_fil_data[4]),
    .fil_last       (bank_fil_last[4]),
    .fil_err        (bank_fil_err[4]),
    .upd_valid      (bank_upd_valid[4]),
    .upd_seg        (bank_upd_seg[4]),
    .ring_in_valid  (bank_ring_valid[3]),
    .ring_in_frame  (bank_ring_frame[3]),
    .ring_out_valid (bank_ring_valid[4]),
    .ring_out_frame (bank_ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .ring_scan_in   (bank_ring_scan[3]),
    .ring_scan_out  (bank_ring_scan[4])
  );

  gcv_tap u_tap5 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd5),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[5]),
    .result_valid    (result_valid[5]),
    .result_live     (result_live[5]),
    .result_error    (result_error[5]),
    .result_credit   (result_credit[5]),
    .request_valid   (request_valid[5]),
    .request_ready   (request_ready[5]),
    .request_slot    (request_slot[5]),
    .request_segment (request_segment[5]),
    .fill_valid      (fill_forward_valid[1]),
    .fill_bank       (fill_forward_bank[1]),
    .fill_slot       (bank_fil_slot[1]),
    .fill_data       (bank_fil_data[1]),
    .fill_last       (bank_fil_last[1]),
    .fill_error      (bank_fil_err[1]),
    .forward_valid   (fill_forward_valid[5]),
    .forward_bank    (fill_forward_bank[5]),
    .notice_valid    (notice_valid[5]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[5]),
    .bank_ring_rst_n (bank_ring_rst_n[5]),
    .dsp_valid       (bank_dsp_valid[5]),
    .dsp_lba         (bank_dsp_lba[5]),
    .dsp_ppa         (bank_dsp_ppa[5]),
    .dsp_credit      (bank_dsp_credit[5]),
    .res_valid       (bank_res_valid[5]),
    .res_live        (bank_res_live[5]),
    .res_err         (bank_res_err[5]),
    .res_credit      (bank_res_credit[5]),
    .fch_valid       (bank_fch_valid[5]),
    .fch_ready       (bank_fch_ready[5]),
    .fch_slot        (bank_fch_slot[5]),
    .fch_seg         (bank_fch_seg[5]),
    .fil_valid       (bank_fil_valid[5]),
    .fil_slot        (bank_fil_slot[5]),
    .fil_data        (bank_fil_data[5]),
    .fil_last        (bank_fil_last[5]),
    .fil_err         (bank_fil_err[5]),
    .upd_valid       (bank_upd_valid[5]),
    .upd_seg         (bank_upd_seg[5])
  );

  gcv_bank u_bank5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[5]),
    .ring_rst_n     (bank_ring_rst_n[5]),
    .bank_id        (3'd5),
    .dsp_valid      (bank_dsp_valid[5]),
    .dsp_lba        (bank_dsp_lba[5]),
    .dsp_ppa        (bank_dsp_ppa[5]),
    .dsp_credit     (bank_dsp_credit[5]),
    .res_valid      (bank_res_valid[5]),
    .res_live       (bank_res_live[5]),
    .res_err        (bank_res_err[5]),
    .res_credit     (bank_res_credit[5]),
    .fch_valid      (bank_fch_valid[5]),
    .fch_ready      (bank_fch_ready[5]),
    .fch_slot       (bank_fch_slot[5]),
    .fch_seg        (bank_fch_seg[5]),
    .fil_valid      (bank_fil_valid[5]),
    .fil_slot       (bank_fil_slot[5]),
    .fil_data       (bank_fil_data[5]),
    .fil_last       (bank_fil_last[5]),
    .fil_err        (bank_fil_err[5]),
    .upd_valid      (bank_upd_valid[5]),
    .upd_seg        (bank_upd_seg[5]),
    .ring_in_valid  (bank_ring_valid[4]),
    .ring_in_frame  (bank_ring_frame[4]),
    .ring_out_valid (bank_ring_valid[5]),
    .ring_out_frame (bank_ring_frame[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .ring_scan_in   (bank_ring_scan[4]),
    .ring_scan_out  (bank_ring_scan[5])
  );

  gcv_tap u_tap6 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd6),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[6]),
    .result_valid    (result_valid[6]),
    .result_live     (result_live[6]),
    .result_error    (result_error[6]),
    .result_credit   (result_credit[6]),
    .request_valid   (request_valid[6]),
    .request_ready   (request_ready[6]),
    .request_slot    (request_slot[6]),
    .request_segment (request_segment[6]),
    .fill_valid      (fill_forward_valid[0]),
    .fill_bank       (fill_forward_bank[0]),
    .fill_slot       (bank_fil_slot[0]),
    .fill_data       (bank_fil_data[0]),
    .fill_last       (bank_fil_last[0]),
    .fill_error      (bank_fil_err[0]),
    .forward_valid   (fill_forward_valid[6]),
    .forward_bank    (fill_forward_bank[6]),
    .notice_valid    (notice_valid[6]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[6]),
    .bank_ring_rst_n (bank_ring_rst_n[6]),
    .dsp_valid       (bank_dsp_valid[6]),
    .dsp_lba         (bank_dsp_lba[6]),
    .dsp_ppa         (bank_dsp_ppa[6]),
    .dsp_credit      (bank_dsp_credit[6]),
    .res_valid       (bank_res_valid[6]),
    .res_live        (bank_res_live[6]),
    .res_err         (bank_res_err[6]),
    .res_credit      (bank_res_credit[6]),
    .fch_valid       (bank_fch_valid[6]),
    .fch_ready       (bank_fch_ready[6]),
    .fch_slot        (bank_fch_slot[6]),
    .fch_seg         (bank_fch_seg[6]),
    .fil_valid       (bank_fil_valid[6]),
    .fil_slot        (bank_fil_slot[6]),
    .fil_data        (bank_fil_data[6]),
    .fil_last        (bank_fil_last[6]),
    .fil_err         (bank_fil_err[6]),
    .upd_valid       (bank_upd_valid[6]),
    .upd_seg         (bank_upd_seg[6])
  );

  gcv_bank u_bank6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[6]),
    .ring_rst_n     (bank_ring_rst_n[6]),
    .bank_id        (3'd6),
    .dsp_valid      (bank_dsp_valid[6]),
    .dsp_lba        (bank_dsp_lba[6]),
    .dsp_ppa        (bank_dsp_ppa[6]),
    .dsp_credit     (bank_dsp_credit[6]),
    .res_valid      (bank_res_valid[6]),
    .res_live       (bank_res_live[6]),
    .res_err        (bank_res_err[6]),
    .res_credit     (bank_res_credit[6]),
    .fch_valid      (bank_fch_valid[6]),
    .fch_ready      (bank_fch_ready[6]),
    .fch_slot       (bank_fch_slot[6]),
    .fch_seg        (bank_fch_seg[6]),
    .fil_valid      (bank_fil_valid[6]),
    .fil_slot       (bank_fil_slot[6]),
    .fil_data       (bank_fil_data[6]),
    .fil_last       (bank_fil_last[6]),
    .fil_err        (bank_fil_err[6]),
    .upd_valid      (bank_upd_valid[6]),
    .upd_seg        (bank_upd_seg[6]),
    .ring_in_valid  (bank_ring_valid[5]),
    .ring_in_frame  (bank_ring_frame[5]),
    .ring_out_valid (bank_ring_valid[6]),
    .ring_out_frame (bank_ring_frame[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .ring_scan_in   (bank_ring_scan[5]),
    .ring_scan_out  (bank_ring_scan[6])
  );

  gcv_tap u_tap7 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (spine_ring_rst_n),
    .bank_id         (3'd7),
    .launch_valid    (repeat_valid),
    .launch_bank     (repeat_bank),
    .launch_rank     (repeat_rank),
    .launch_lba      (repeat_lba),
    .launch_base     (repeat_base),
    .credit_return   (credit_return[7]),
    .result_valid    (result_valid[7]),
    .result_live     (result_live[7]),
    .result_error    (result_error[7]),
    .result_credit   (result_credit[7]),
    .request_valid   (request_valid[7]),
    .request_ready   (request_ready[7]),
    .request_slot    (request_slot[7]),
    .request_segment (request_segment[7]),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .forward_valid   (fill_forward_valid[7]),
    .forward_bank    (fill_forward_bank[7]),
    .notice_valid    (notice_valid[7]),
    .notice_segment  (notice_segment),
    .bank_rst_n      (bank_rst_n[7]),
    .bank_ring_rst_n (bank_ring_rst_n[7]),
    .dsp_valid       (bank_dsp_valid[7]),
    .dsp_lba         (bank_dsp_lba[7]),
    .dsp_ppa         (bank_dsp_ppa[7]),
    .dsp_credit      (bank_dsp_credit[7]),
    .res_valid       (bank_res_valid[7]),
    .res_live        (bank_res_live[7]),
    .res_err         (bank_res_err[7]),
    .res_credit      (bank_res_credit[7]),
    .fch_valid       (bank_fch_valid[7]),
    .fch_ready       (bank_fch_ready[7]),
    .fch_slot        (bank_fch_slot[7]),
    .fch_seg         (bank_fch_seg[7]),
    .fil_valid       (bank_fil_valid[7]),
    .fil_slot        (bank_fil_slot[7]),
    .fil_data        (bank_fil_data[7]),
    .fil_last        (bank_fil_last[7]),
    .fil_err         (bank_fil_err[7]),
    .upd_valid       (bank_upd_valid[7]),
    .upd_seg         (bank_upd_seg[7])
  );

  gcv_bank u_bank7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n[7]),
    .ring_rst_n     (bank_ring_rst_n[7]),
    .bank_id        (3'd7),
    .dsp_valid      (bank_dsp_valid[7]),
    .dsp_lba        (bank_dsp_lba[7]),
    .dsp_ppa        (bank_dsp_ppa[7]),
    .dsp_credit     (bank_dsp_credit[7]),
    .res_valid      (bank_res_valid[7]),
    .res_live       (bank_res_live[7]),
    .res_err        (bank_res_err[7]),
    .res_credit     (bank_res_credit[7]),
    .fch_valid      (bank_fch_valid[7]),
    .fch_ready      (bank_fch_ready[7]),
    .fch_slot       (bank_fch_slot[7]),
    .fch_seg        (bank_fch_seg[7]),
    .fil_valid      (bank_fil_valid[7]),
    .fil_slot       (bank_fil_slot[7]),
    .fil_data       (bank_fil_data[7]),
    .fil_last       (bank_fil_last[7]),
    .fil_err        (bank_fil_err[7]),
    .upd_valid      (bank_upd_valid[7]),
    .upd_seg        (bank_upd_seg[7]),
    .ring_in_valid  (bank_ring_valid[6]),
    .ring_in_frame  (bank_ring_frame[6]),
    .ring_out_valid (bank_ring_valid[7]),
    .ring_out_frame (bank_ring_frame[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .ring_scan_in   (bank_ring_scan[6]),
    .ring_scan_out  (bank_ring_scan[7])
  );

  // ---------------------------------------------------------------------------
  // Ring and ring scan chain leave from the last bank
  // ---------------------------------------------------------------------------

  assign ring_out_valid = bank_ring_valid[BANKS-1];
  assign ring_out_frame = bank_ring_frame[BANKS-1];
  assign ring_scan_out  = bank_ring_scan[BANKS-1];

endmodule
