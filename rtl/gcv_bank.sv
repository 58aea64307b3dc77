// -----------------------------------------------------------------------------
// gcv_bank.sv  Map bank partition: cache slice and lookup lanes
// -----------------------------------------------------------------------------

module gcv_bank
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

  localparam int LANES = LANES_PER_BANK;
  localparam int SLOTS = SETS * WAYS;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic                                reset_n;
  logic [2:0]                          bank_id_q;
  logic [DSP_SLOTS-1:0]                dsp_valid_q;
  logic [DSP_SLOTS-1:0][31:3]          dsp_lba_q;
  logic [DSP_SLOTS-1:0][PPA_BITS-1:0]  dsp_ppa_q;
  logic [3:0]                          res_credit_q;
  logic                                fch_ready_q;
  logic                                fil_valid_q;
  logic [5:0]                          fil_slot_q;
  logic [255:0]                        fil_data_q;
  logic                                fil_last_q;
  logic                                fil_err_q;
  logic                                upd_valid_q;
  logic [SEGMENT_BITS-1:0]             upd_seg_q;

  // rst_n is registered like every other input, and the pin registers take
  // the registered copy as their reset. A transfer is taken from the second
  // cycle that rst_n is high at the pins, and never while it is low.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_valid_q  <= '0;
      res_credit_q <= '0;
      fch_ready_q  <= 1'b0;
      fil_valid_q  <= 1'b0;
      upd_valid_q  <= 1'b0;
    end else begin
      dsp_valid_q  <= dsp_valid;
      res_credit_q <= res_credit;
      fch_ready_q  <= fch_ready;
      fil_valid_q  <= fil_valid;
      upd_valid_q  <= upd_valid;
    end
  end

  // LBA[2:0] follows from the segment and the bank, so it is not kept
  always_ff @(posedge clk) begin
    bank_id_q  <= bank_id;
    fil_slot_q <= fil_slot;
    fil_data_q <= fil_data;
    fil_last_q <= fil_last;
    fil_err_q  <= fil_err;
    upd_seg_q  <= upd_seg;
    for (int slot = 0; slot < DSP_SLOTS; slot++) begin
      dsp_lba_q[slot] <= dsp_lba[LBA_BITS*slot+3 +: 29];
      dsp_ppa_q[slot] <= dsp_ppa[PPA_BITS*slot +: PPA_BITS];
    end
  end

  logic                  ring_reset_n;
  logic                  ring_in_valid_q;
  logic [FRAME_BITS-1:0] ring_in_frame_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_frame_q <= ring_in_frame;
  end

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]               lane_ready;
  logic [LANES-1:0]               lane_in_valid;
  logic [LANES-1:0]               lane_in_bypass;
  logic [LANES-1:0][31:9]         lane_in_bypass_segment;
  logic [LANES-1:0][31:3]         lane_in_lba;
  logic [LANES-1:0][PPA_BITS-1:0] lane_in_ppa;
  logic [LANES-1:0][5:0]          lane_in_rob;
  logic [1:0]                     pop_count;
  logic [5:0]                     rob_tail;
  logic [5:0]                     rob_head;
  logic [1:0]                     rob_space;

  gcv_queue u_queue (
    .clk                (clk),
    .rst_n              (reset_n),
    .in_valid           (dsp_valid_q),
    .in_lba             (dsp_lba_q),
    .in_ppa             (dsp_ppa_q),
    .lane_ready         (lane_ready),
    .rob_tail           (rob_tail),
    .rob_space          (rob_space),
    .out_valid          (lane_in_valid),
    .out_bypass         (lane_in_bypass),
    .out_bypass_segment (lane_in_bypass_segment),
    .out_lba            (lane_in_lba),
    .out_ppa            (lane_in_ppa),
    .out_rob            (lane_in_rob),
    .pop_count          (pop_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_credit <= '0;
    end else begin
      dsp_credit <= pop_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                    probe_valid;
  logic [LANES-1:0][SEGMENT_BITS-1:0]  probe_segment;
  logic [LANES-1:0]                    lookup_valid;
  logic [LANES-1:0][31:3]              lookup_lba;
  logic [LANES-1:0][PPA_BITS-1:0]      lookup_ppa;
  logic [LANES-1:0][5:0]               lookup_rob;
  logic [LANES-1:0][SEGMENT_BITS-1:0]  lookup_segment;
  logic [LANES-1:0][1:0]               lookup_sram;
  logic [LANES-1:0][31:5]              lookup_word_address;
  logic [LANES-1:0][3:0]               lookup_word;
  logic [LANES-1:0][1:0]               lookup_entry;
  logic [LANES-1:0]                    lookup_advance;
  logic [LANES-1:0]                    lookup_read;
  logic [LANES-1:0][5:0]               lookup_slot;

  logic                                replay_valid;
  logic [5:0]                          replay_rob;
  logic [5:0]                          replay_slot;
  logic [3:0]                          replay_word;
  logic [1:0]                          replay_entry;
  logic [PPA_BITS-1:0]                 replay_ppa;
  logic                                replay_error;
  logic                                replay_grant;
  logic [LANES-1:0]                    replay_lane;

  logic [LANES-1:0]                    read_valid;
  logic [LANES-1:0][1:0]               read_sram;
  logic [LANES-1:0][7:0]               read_address;
  logic [3:0][ECC_WORD_BITS-1:0]       sram_read_data;

  logic [LANES-1:0][SLOTS-1:0]         lane_slots;
  logic [LANES-1:0]                    result_valid;
  logic [LANES-1:0][5:0]               result_rob;
  logic [LANES-1:0]                    result_live;
  logic [LANES-1:0]                    result_err;
  logic [LANES-1:0]                    result_corrected;
  logic [LANES-1:0]                    result_uncorrectable;
  logic [LANES-1:0]                    result_fill_error;
  logic [LANES-1:0][5:0]               result_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gcv_lane u_lane (
      .clk                  (clk),
      .rst_n                (reset_n),
      .scan_en              (scan_en),
      .in_valid             (lane_in_valid[lane]),
      .in_bypass            (lane_in_bypass[lane]),
      .in_bypass_segment    (lane_in_bypass_segment[lane]),
      .in_lba               (lane_in_lba[lane]),
      .in_ppa               (lane_in_ppa[lane]),
      .in_rob               (lane_in_rob[lane]),
      .ready                (lane_ready[lane]),
      .probe_valid          (probe_valid[lane]),
      .probe_segment        (probe_segment[lane]),
      .lookup_valid         (lookup_valid[lane]),
      .lookup_lba           (lookup_lba[lane]),
      .lookup_ppa           (lookup_ppa[lane]),
      .lookup_rob           (lookup_rob[lane]),
      .lookup_advance       (lookup_advance[lane]),
      .lookup_read          (lookup_read[lane]),
      .lookup_slot          (lookup_slot[lane]),
      .replay_take          (replay_lane[lane]),
      .replay_rob           (replay_rob),
      .replay_slot          (replay_slot),
      .replay_word          (replay_word),
      .replay_entry         (replay_entry),
      .replay_ppa           (replay_ppa),
      .replay_error         (replay_error),
      .read_valid           (read_valid[lane]),
      .read_sram            (read_sram[lane]),
      .read_address         (read_address[lane]),
      .sram_read_data       (sram_read_data),
      .pipeline_slots       (lane_slots[lane]),
      .result_valid         (result_valid[lane]),
      .result_rob           (result_rob[lane]),
      .result_live          (result_live[lane]),
      .result_err           (result_err[lane]),
      .result_corrected     (result_corrected[lane]),
      .result_uncorrectable (result_uncorrectable[lane]),
      .result_fill_error    (result_fill_error[lane]),
      .result_slot          (result_slot[lane])
    );

    assign lookup_segment[lane]      = lookup_lba[lane][31:9];
    assign lookup_word[lane]         = lookup_lba[lane][8:5];
    assign lookup_entry[lane]        = lookup_lba[lane][4:3];
    assign lookup_sram[lane]         = lookup_lba[lane][6:5];
    assign lookup_word_address[lane] = lookup_lba[lane][31:5];
  end

  logic [SLOTS-1:0]      pipeline_slots;
  logic [LANES-1:0][5:0] read_slot;

  always_comb begin
    pipeline_slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pipeline_slots  = pipeline_slots | lane_slots[lane];
      read_slot[lane] = read_address[lane][7:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill and fetch requests
  // ---------------------------------------------------------------------------

  logic                      fill_next_valid;
  logic                      fill_next_pair;
  logic                      fill_write_valid;
  logic                      fill_write_pair;
  logic [7:0]                fill_write_address;
  logic [ECC_WORD_BITS-1:0]  fill_write_low;
  logic [ECC_WORD_BITS-1:0]  fill_write_high;
  logic [5:0]                fill_write_slot;
  logic                      fill_write_last;
  logic                      fill_write_error;

  logic                      fetch_push_valid;
  logic [5:0]                fetch_push_slot;
  logic [SEGMENT_BITS-1:0]   fetch_push_segment;
  logic                      fetch_room;
  logic                      fetch_room_two;

  logic [6:0]                inject_position_a;
  logic [6:0]                inject_position_b;
  logic                      inject_flip_a;
  logic                      inject_flip_b;
  logic                      inject_armed;
  logic                      inject_done;

  gcv_fill u_fill (
    .clk                (clk),
    .rst_n              (reset_n),
    .beat_valid         (fil_valid_q),
    .beat_slot          (fil_slot_q),
    .beat_data          (fil_data_q),
    .beat_last          (fil_last_q),
    .beat_error         (fil_err_q),
    .inject_armed       (inject_armed),
    .inject_position_a  (inject_position_a),
    .inject_position_b  (inject_position_b),
    .inject_flip_a      (inject_flip_a),
    .inject_flip_b      (inject_flip_b),
    .inject_done        (inject_done),
    .next_valid         (fill_next_valid),
    .next_pair          (fill_next_pair),
    .write_valid        (fill_write_valid),
    .write_pair         (fill_write_pair),
    .write_address      (fill_write_address),
    .write_low          (fill_write_low),
    .write_high         (fill_write_high),
    .write_slot         (fill_write_slot),
    .write_last         (fill_write_last),
    .write_error        (fill_write_error),
    .fetch_push_valid   (fetch_push_valid),
    .fetch_push_slot    (fetch_push_slot),
    .fetch_push_segment (fetch_push_segment),
    .fetch_room         (fetch_room),
    .fetch_room_two     (fetch_room_two),
    .fetch_ready        (fch_ready_q),
    .fetch_valid        (fch_valid),
    .fetch_slot         (fch_slot),
    .fetch_segment      (fch_seg)
  );

  // ---------------------------------------------------------------------------
  // SRAM arbitration
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]               lane_grant;
  logic [LANES-1:0]               lane_conflict;
  logic [LANES-1:0]               lane_older;
  logic [3:0]                     sram_enable;
  logic [3:0]                     sram_write;
  logic [3:0][7:0]                sram_address;
  logic [3:0][ECC_WORD_BITS-1:0]  sram_write_data;

  gcv_sram_arb u_sram_arb (
    .fill_next_valid    (fill_next_valid),
    .fill_next_pair     (fill_next_pair),
    .replay_valid       (replay_valid),
    .replay_read        (!replay_error),
    .replay_sram        (replay_word[1:0]),
    .lane_valid         (lookup_valid),
    .lane_sram          (lookup_sram),
    .lane_word          (lookup_word_address),
    .lane_rob           (lookup_rob),
    .rob_head           (rob_head),
    .replay_grant       (replay_grant),
    .replay_lane        (replay_lane),
    .lane_grant         (lane_grant),
    .lane_conflict      (lane_conflict),
    .lane_older         (lane_older),
    .fill_write_valid   (fill_write_valid),
    .fill_write_pair    (fill_write_pair),
    .fill_write_address (fill_write_address),
    .fill_write_low     (fill_write_low),
    .fill_write_high    (fill_write_high),
    .read_valid         (read_valid),
    .read_sram          (read_sram),
    .read_address       (read_address),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data)
  );

  // ---------------------------------------------------------------------------
  // Map SRAMs
  // ---------------------------------------------------------------------------

  gcv_sram_map u_sram_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  gcv_sram_map u_sram_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  gcv_sram_map u_sram_2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  gcv_sram_map u_sram_3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Tag array and pending table
  // ---------------------------------------------------------------------------

  logic [1:0]                      pending_free;
  logic [SLOTS-1:0]                waiting_generation0;
  logic [SLOTS-1:0]                waiting_generation1;
  logic [LANES-1:0]                join_valid;
  logic [LANES-1:0]                join_generation;
  logic                            complete_valid;
  logic [5:0]                      complete_slot;
  logic                            complete_generation;
  logic                            complete_error;
  logic [LANES-1:0]                invalidate_valid;
  logic [1:0]                      hit_count;
  logic [1:0]                      miss_count;
  logic [1:0]                      join_count;
  logic                            stale_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      invalidate_valid[lane] = result_valid[lane] && result_uncorrectable[lane];
    end
  end

  gcv_tags u_tags (
    .clk                 (clk),
    .rst_n               (reset_n),
    .probe_valid         (probe_valid),
    .probe_segment       (probe_segment),
    .lookup_valid        (lookup_valid),
    .lookup_segment      (lookup_segment),
    .lane_older          (lane_older),
    .lane_grant          (lane_grant),
    .lane_conflict       (lane_conflict),
    .lookup_advance      (lookup_advance),
    .lookup_read         (lookup_read),
    .lookup_slot         (lookup_slot),
    .join_valid          (join_valid),
    .join_generation     (join_generation),
    .pending_free        (pending_free),
    .waiting_generation0 (waiting_generation0),
    .waiting_generation1 (waiting_generation1),
    .pipeline_slots      (pipeline_slots),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .fetch_room          (fetch_room),
    .fetch_room_two      (fetch_room_two),
    .fetch_push_valid    (fetch_push_valid),
    .fetch_push_slot     (fetch_push_slot),
    .fetch_push_segment  (fetch_push_segment),
    .fill_valid          (fill_write_valid),
    .fill_slot           (fill_write_slot),
    .fill_last           (fill_write_last),
    .fill_error          (fill_write_error),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_generation (complete_generation),
    .complete_error      (complete_error),
    .notice_valid        (upd_valid_q),
    .notice_segment      (upd_seg_q),
    .invalidate_valid    (invalidate_valid),
    .invalidate_slot     (result_slot),
    .hit_count           (hit_count),
    .miss_count          (miss_count),
    .join_count          (join_count),
    .stale_count         (stale_count)
  );

  gcv_pending u_pending (
    .clk                 (clk),
    .rst_n               (reset_n),
    .join_valid          (join_valid),
    .join_slot           (lookup_slot),
    .join_generation     (join_generation),
    .join_rob            (lookup_rob),
    .join_word           (lookup_word),
    .join_entry          (lookup_entry),
    .join_ppa            (lookup_ppa),
    .lane_older          (lane_older),
    .free                (pending_free),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_generation (complete_generation),
    .complete_error      (complete_error),
    .waiting_generation0 (waiting_generation0),
    .waiting_generation1 (waiting_generation1),
    .replay_valid        (replay_valid),
    .replay_rob          (replay_rob),
    .replay_slot         (replay_slot),
    .replay_word         (replay_word),
    .replay_entry        (replay_entry),
    .replay_ppa          (replay_ppa),
    .replay_error        (replay_error),
    .replay_grant        (replay_grant)
  );

  // ---------------------------------------------------------------------------
  // Reorder buffer and result port
  // ---------------------------------------------------------------------------

  gcv_rob u_rob (
    .clk            (clk),
    .rst_n          (reset_n),
    .allocate_count (pop_count),
    .tail           (rob_tail),
    .head           (rob_head),
    .space          (rob_space),
    .write_valid    (result_valid),
    .write_index    (result_rob),
    .write_live     (result_live),
    .write_err      (result_err),
    .result_credit  (res_credit_q),
    .result_valid   (res_valid),
    .result_live    (res_live),
    .result_err     (res_err)
  );

  // ---------------------------------------------------------------------------
  // Event counts and register block
  // ---------------------------------------------------------------------------

  logic [1:0] hit_inc;
  logic [1:0] miss_inc;
  logic [1:0] join_inc;
  logic [1:0] corrected_inc;
  logic [1:0] uncorrectable_inc;
  logic [1:0] fill_error_inc;
  logic       stale_inc;
  logic       notice_inc;

  function automatic logic [1:0] ones(input logic [LANES-1:0] bits);
    logic [1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 2'(bits[lane]);
    end
    return total;
  endfunction

  // Counts are registered once to keep the counters off the tag compare path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_inc           <= '0;
      miss_inc          <= '0;
      join_inc          <= '0;
      corrected_inc     <= '0;
      uncorrectable_inc <= '0;
      fill_error_inc    <= '0;
      stale_inc         <= 1'b0;
      notice_inc        <= 1'b0;
    end else begin
      hit_inc           <= hit_count;
      miss_inc          <= miss_count;
      join_inc          <= join_count;
      corrected_inc     <= ones(result_valid & result_corrected);
      uncorrectable_inc <= ones(result_valid & result_uncorrectable);
      fill_error_inc    <= ones(result_valid & result_fill_error);
      stale_inc         <= stale_count;
      notice_inc        <= upd_valid_q;
    end
  end

  gcv_bank_regs u_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .node_id           ({1'b0, bank_id_q} + 4'd1),
    .ring_in_valid     (ring_in_valid_q),
    .ring_in_frame     (ring_in_frame_q),
    .ring_out_valid    (ring_out_valid),
    .ring_out_frame    (ring_out_frame),
    .inject_pos_a      (inject_position_a),
    .inject_pos_b      (inject_position_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .inject_armed      (inject_armed),
    .inject_done       (inject_done),
    .hit_inc           (hit_inc),
    .miss_inc          (miss_inc),
    .join_inc          (join_inc),
    .corrected_inc     (corrected_inc),
    .uncorrectable_inc (uncorrectable_inc),
    .fill_error_inc    (fill_error_inc),
    .stale_inc         (stale_inc),
    .notice_inc        (notice_inc)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout
  assign scan_out      = '0;
  assign ring_scan_out = 1'b0;

endmodule
