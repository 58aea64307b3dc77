// -----------------------------------------------------------------------------
// gcv_tap.sv  Spine registers beside one bank partition
// -----------------------------------------------------------------------------

module gcv_tap
  import gcv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic [2:0]                            bank_id,

  // Head side
  input  logic [7:0]                            launch_valid,
  input  logic [7:0][2:0]                       launch_bank,
  input  logic [7:0][1:0]                       launch_rank,
  input  logic [7:0][31:0]                      launch_lba,
  input  logic [29:0]                           launch_base,
  output logic [1:0]                            credit_return,

  output logic [LANES_PER_BANK-1:0]             result_valid,
  output logic [LANES_PER_BANK-1:0]             result_live,
  output logic [LANES_PER_BANK-1:0]             result_error,
  input  logic [3:0]                            result_credit,

  output logic                                  request_valid,
  input  logic                                  request_ready,
  output logic [5:0]                            request_slot,
  output logic [SEGMENT_BITS-1:0]               request_segment,

  input  logic                                  fill_valid,
  input  logic [2:0]                            fill_bank,
  input  logic [5:0]                            fill_slot,
  input  logic [255:0]                          fill_data,
  input  logic                                  fill_last,
  input  logic                                  fill_error,
  output logic                                  forward_valid,
  output logic [2:0]                            forward_bank,

  input  logic                                  notice_valid,
  input  logic [SEGMENT_BITS-1:0]               notice_segment,

  // Bank side
  output logic                                  bank_rst_n,
  output logic                                  bank_ring_rst_n,

  output logic [DSP_SLOTS-1:0]                  dsp_valid,
  output logic [DSP_SLOTS*LBA_BITS-1:0]         dsp_lba,
  output logic [DSP_SLOTS*PPA_BITS-1:0]         dsp_ppa,
  input  logic [1:0]                            dsp_credit,

  input  logic [LANES_PER_BANK-1:0]             res_valid,
  input  logic [LANES_PER_BANK-1:0]             res_live,
  input  logic [LANES_PER_BANK-1:0]             res_err,
  output logic [3:0]                            res_credit,

  input  logic                                  fch_valid,
  output logic                                  fch_ready,
  input  logic [5:0]                            fch_slot,
  input  logic [SEGMENT_BITS-1:0]               fch_seg,

  output logic                                  fil_valid,
  output logic [5:0]                            fil_slot,
  output logic [255:0]                          fil_data,
  output logic                                  fil_last,
  output logic                                  fil_err,

  output logic                                  upd_valid,
  output logic [SEGMENT_BITS-1:0]               upd_seg
);

  localparam int ENTRIES = 8;

  // ---------------------------------------------------------------------------
  // Reset copies for the bank
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  assign bank_rst_n      = reset_n;
  assign bank_ring_rst_n = ring_reset_n;

  // ---------------------------------------------------------------------------
  // Dispatch broadcast
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][2:0]  entry_bank;
  logic [ENTRIES-1:0][1:0]  entry_rank;
  logic [ENTRIES-1:0][31:0] entry_lba;
  logic [29:0]              entry_base;
  logic [29:3]              entry_base_carried;
  logic [3:0]               entry_low;
  logic [ENTRIES-1:0][29:0] entry_ppa;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_bank <= launch_bank;
    entry_rank <= launch_rank;
    entry_lba  <= launch_lba;
    entry_base <= launch_base;
  end

  // Expected PPA of page k of the beat: base + k, with a shared carry increment
  assign entry_base_carried = entry_base[29:3] + 27'd1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_low        = {1'b0, entry_base[2:0]} + 4'(entry);
      entry_ppa[entry] = {entry_low[3] ? entry_base_carried : entry_base[29:3], entry_low[2:0]};
    end
  end

  // Slot k takes this bank's entry of rank k. The front gives each entry of
  // a bank its own rank in page order, at most four, so at most one entry
  // matches a slot and the slots come out packed. An entry's rank never
  // exceeds its position. The select is an AND-OR of the one-hot matches, as
  // a chain of priority muxes took most of the dispatch crossing's cycle.
  logic [DSP_SLOTS-1:0][ENTRIES-1:0] match;

  always_comb begin
    for (int slot = 0; slot < DSP_SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[slot][entry] = (entry >= slot) && entry_valid[entry] && (entry_bank[entry] == bank_id)
                             && (entry_rank[entry] == 2'(slot));
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < DSP_SLOTS; slot++) begin
      dsp_valid[slot]                       = |match[slot];
      dsp_lba[LBA_BITS * slot +: LBA_BITS]  = '0;
      dsp_ppa[PPA_BITS * slot +: PPA_BITS]  = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        dsp_lba[LBA_BITS * slot +: LBA_BITS] = dsp_lba[LBA_BITS * slot +: LBA_BITS] | ({LBA_BITS{match[slot][entry]}} & entry_lba[entry]);
        dsp_ppa[PPA_BITS * slot +: PPA_BITS] = dsp_ppa[PPA_BITS * slot +: PPA_BITS] | ({PPA_BITS{match[slot][entry]}} & entry_ppa[entry]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Returns to the head
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      result_valid  <= '0;
      request_valid <= 1'b0;
    end else begin
      credit_return <= dsp_credit;
      result_valid  <= res_valid;
      request_valid <= fch_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_live     <= res_live;
    result_error    <= res_err;
    request_slot    <= fch_slot;
    request_segment <= fch_seg;
  end

  // ---------------------------------------------------------------------------
  // Credits, fetch grants, fills and notices to the bank
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_credit <= '0;
      fch_ready  <= 1'b0;
      upd_valid  <= 1'b0;
    end else begin
      res_credit <= result_credit;
      fch_ready  <= request_ready;
      upd_valid  <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_seg <= notice_segment;
  end

  // Fills move one column of taps a cycle, so no fill wire crosses more than
  // one partition pitch. The registers at the bank's fill pins also carry the
  // beat on to the next column, and the beat keeps its bank number with it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fil_valid     <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      fil_valid     <= fill_valid && (fill_bank == bank_id);
      forward_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward_bank <= fill_bank;
    fil_slot     <= fill_slot;
    fil_data     <= fill_data;
    fil_last     <= fill_last;
    fil_err      <= fill_error;
  end

endmodule
