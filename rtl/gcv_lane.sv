// -----------------------------------------------------------------------------
// gcv_lane.sv  Lookup lane: tag stage, SRAM read, ECC and compare
// -----------------------------------------------------------------------------

module gcv_lane
  import gcv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Queue side
  input  logic                                  in_valid,
  input  logic                                  in_bypass,
  input  logic [31:9]                           in_bypass_segment,
  input  logic [31:3]                           in_lba,
  input  logic [PPA_BITS-1:0]                   in_ppa,
  input  logic [5:0]                            in_rob,
  output logic                                  ready,

  // Entry entering the tag stage, compared against the tags a cycle early
  output logic                                  probe_valid,
  output logic [SEGMENT_BITS-1:0]               probe_segment,

  // Tag stage
  output logic                                  lookup_valid,
  output logic [31:3]                           lookup_lba,
  output logic [PPA_BITS-1:0]                   lookup_ppa,
  output logic [5:0]                            lookup_rob,
  input  logic                                  lookup_advance,
  input  logic                                  lookup_read,
  input  logic [5:0]                            lookup_slot,

  // Replay from the pending table
  input  logic                                  replay_take,
  input  logic [5:0]                            replay_rob,
  input  logic [5:0]                            replay_slot,
  input  logic [3:0]                            replay_word,
  input  logic [1:0]                            replay_entry,
  input  logic [PPA_BITS-1:0]                   replay_ppa,
  input  logic                                  replay_error,

  // SRAM access
  output logic                                  read_valid,
  output logic [1:0]                            read_sram,
  output logic [7:0]                            read_address,
  input  logic [3:0][ECC_WORD_BITS-1:0]         sram_read_data,

  // Slots read by stages 7 to 10 and the result register
  output logic [SETS*WAYS-1:0]                  pipeline_slots,

  // Result
  output logic                                  result_valid,
  output logic [5:0]                            result_rob,
  output logic                                  result_live,
  output logic                                  result_err,
  output logic                                  result_corrected,
  output logic                                  result_uncorrectable,
  output logic                                  result_fill_error,
  output logic [5:0]                            result_slot
);

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic [1:0]               staged_valid;
  // LBA bits 31 to 3, numbered from 0 so that the netlist's register
  // names match the RTL's bit for bit
  logic [1:0][28:0]         staged_lba;
  logic [1:0][PPA_BITS-1:0] staged_ppa;
  logic [1:0][5:0]          staged_rob;

  logic                     stage6_valid;
  logic [31:3]              stage6_lba;
  logic [PPA_BITS-1:0]      stage6_ppa;
  logic [5:0]               stage6_rob;

  logic                     stage7_valid;
  logic                     stage7_error;
  logic [1:0]               stage7_sram;
  logic [7:0]               stage7_address;
  logic [1:0]               stage7_entry;
  logic [PPA_BITS-1:0]      stage7_ppa;
  logic [5:0]               stage7_rob;

  logic                     stage8_valid;
  logic                     stage8_error;
  logic [1:0]               stage8_sram;
  logic [5:0]               stage8_slot;
  logic [1:0]               stage8_entry;
  logic [PPA_BITS-1:0]      stage8_ppa;
  logic [5:0]               stage8_rob;

  logic                     stage9_valid;
  logic                     stage9_error;
  logic [5:0]               stage9_slot;
  logic [1:0]               stage9_entry;
  logic [PPA_BITS-1:0]      stage9_ppa;
  logic [5:0]               stage9_rob;
  logic [ECC_WORD_BITS-1:0] stage9_word;

  logic                     stage10_valid;
  logic                     stage10_error;
  logic [5:0]               stage10_slot;
  logic [1:0]               stage10_entry;
  logic [5:0]               stage10_rob;
  logic [PPA_BITS-1:0]      stage10_difference;
  logic [6:0]               stage10_syndrome;
  logic                     stage10_parity;

  // ---------------------------------------------------------------------------
  // Lane clock gate
  // ---------------------------------------------------------------------------

  logic lane_clk;
  logic lane_enable;

  // Open while any stage holds work or reset must clear the valids
  assign lane_enable = !rst_n
                    || in_valid
                    || replay_take
                    || staged_valid[0]
                    || stage6_valid
                    || stage7_valid
                    || stage8_valid
                    || stage9_valid
                    || stage10_valid
                    || result_valid;

  gcv_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Input and tag stage registers
  // ---------------------------------------------------------------------------

  // Entries read from the queue storage wait at least one cycle in the two
  // staging registers, because the tag stage takes only registered entries
  // whose tags were compared in the cycle before. Entries taken straight
  // from the pin register can enter the tag stage at once. Two registers
  // let the queue refill one while the other moves on.
  logic                stage6_free;
  logic                direct;
  logic                probe_staged;
  logic [31:3]         probe_lba;
  logic [PPA_BITS-1:0] probe_ppa;
  logic [5:0]          probe_rob;

  assign stage6_free  = !stage6_valid || lookup_advance;
  assign ready        = !staged_valid[1];
  assign direct       = in_valid && in_bypass && !staged_valid[0];
  assign probe_staged = staged_valid[0];
  assign probe_valid  = staged_valid[0] || direct;

  always_comb begin
    if (probe_staged) begin
      probe_lba = staged_lba[0];
      probe_ppa = staged_ppa[0];
      probe_rob = staged_rob[0];
    end else begin
      probe_lba = in_lba;
      probe_ppa = in_ppa;
      probe_rob = in_rob;
    end
  end

  assign probe_segment = probe_staged ? staged_lba[0][28:6] : in_bypass_segment;

  // Staging registers as a two-entry queue, register 0 oldest
  logic       take_staged;
  logic       keep_in;
  logic [1:0] staged_count;
  logic [1:0] staged_next;

  assign take_staged  = probe_staged && stage6_free;
  assign keep_in      = in_valid && !(direct && stage6_free);
  assign staged_count = 2'(staged_valid[0]) + 2'(staged_valid[1]);
  assign staged_next  = staged_count - 2'(take_staged) + 2'(keep_in);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
      stage6_valid <= 1'b0;
    end else begin
      if (stage6_free) begin
        stage6_valid <= probe_valid;
      end
      staged_valid <= {staged_next == 2'd2, staged_next != 2'd0};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take_staged) begin
      if (staged_valid[1]) begin
        staged_lba[0] <= staged_lba[1];
        staged_ppa[0] <= staged_ppa[1];
        staged_rob[0] <= staged_rob[1];
      end else if (keep_in) begin
        staged_lba[0] <= in_lba;
        staged_ppa[0] <= in_ppa;
        staged_rob[0] <= in_rob;
      end
    end else if (keep_in && !staged_valid[0]) begin
      staged_lba[0] <= in_lba;
      staged_ppa[0] <= in_ppa;
      staged_rob[0] <= in_rob;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (keep_in && staged_valid[0] && !take_staged) begin
      staged_lba[1] <= in_lba;
      staged_ppa[1] <= in_ppa;
      staged_rob[1] <= in_rob;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage6_free && probe_valid) begin
      stage6_lba <= probe_lba;
      stage6_ppa <= probe_ppa;
      stage6_rob <= probe_rob;
    end
  end

  assign lookup_valid = stage6_valid;
  assign lookup_lba   = stage6_lba;
  assign lookup_ppa   = stage6_ppa;
  assign lookup_rob   = stage6_rob;

  // ---------------------------------------------------------------------------
  // Stage 7: SRAM access
  // ---------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= replay_take || (stage6_valid && lookup_read);
    end
  end

  // Word w of slot s lies in SRAM w mod 4 at address 4s + w/4
  always_ff @(posedge lane_clk) begin
    if (replay_take) begin
      stage7_error   <= replay_error;
      stage7_sram    <= replay_word[1:0];
      stage7_address <= {replay_slot, replay_word[3:2]};
      stage7_entry   <= replay_entry;
      stage7_ppa     <= replay_ppa;
      stage7_rob     <= replay_rob;
    end else begin
      stage7_error   <= 1'b0;
      stage7_sram    <= stage6_lba[6:5];
      stage7_address <= {lookup_slot, stage6_lba[8:7]};
      stage7_entry   <= stage6_lba[4:3];
      stage7_ppa     <= stage6_ppa;
      stage7_rob     <= stage6_rob;
    end
  end

  // A replay of a failed fill reads nothing
  assign read_valid   = stage7_valid && !stage7_error;
  assign read_sram    = stage7_sram;
  assign read_address = stage7_address;

  // ---------------------------------------------------------------------------
  // Stage 8: SRAM output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage8_error <= stage7_error;
    stage8_sram  <= stage7_sram;
    stage8_slot  <= stage7_address[7:2];
    stage8_entry <= stage7_entry;
    stage8_ppa   <= stage7_ppa;
    stage8_rob   <= stage7_rob;
  end

  always_ff @(posedge lane_clk) begin
    stage9_error <= stage8_error;
    stage9_slot  <= stage8_slot;
    stage9_entry <= stage8_entry;
    stage9_ppa   <= stage8_ppa;
    stage9_rob   <= stage8_rob;
    stage9_word  <= sram_read_data[stage8_sram];
  end

  // ---------------------------------------------------------------------------
  // Stage 9: syndrome
  // ---------------------------------------------------------------------------

  logic [6:0] syndrome;
  logic       parity;

  gcv_ecc_dec u_ecc_dec (
    .word     (stage9_word),
    .syndrome (syndrome),
    .parity   (parity)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage10_valid <= 1'b0;
    end else begin
      stage10_valid <= stage9_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage10_error      <= stage9_error;
    stage10_slot       <= stage9_slot;
    stage10_entry      <= stage9_entry;
    stage10_rob        <= stage9_rob;
    stage10_difference <= stage9_word[PPA_BITS*stage9_entry +: PPA_BITS] ^ stage9_ppa;
    stage10_syndrome   <= syndrome;
    stage10_parity     <= parity;
  end

  // ---------------------------------------------------------------------------
  // Stage 10: correction, entry select and compare
  // ---------------------------------------------------------------------------

  // The entry is selected and compared with the expected PPA in stage 9.
  // The word then matches exactly when the difference equals the single
  // bit that the correction would flip in that entry.
  logic [PPA_BITS-1:0] flip;
  logic                corrected;
  logic                uncorrectable;
  logic                same;

  for (genvar index = 0; index < PPA_BITS; index++) begin : g_flip
    localparam logic [6:0] CODE0 = ecc_code(index);
    localparam logic [6:0] CODE1 = ecc_code(PPA_BITS + index);
    localparam logic [6:0] CODE2 = ecc_code(2 * PPA_BITS + index);
    localparam logic [6:0] CODE3 = ecc_code(3 * PPA_BITS + index);

    logic [3:0][6:0] code;

    assign code        = {CODE3, CODE2, CODE1, CODE0};
    assign flip[index] = stage10_parity && (stage10_syndrome == code[stage10_entry]);
  end

  assign corrected     = stage10_parity;
  assign uncorrectable = !stage10_parity && (stage10_syndrome != 7'd0);
  assign same          = (stage10_difference == flip);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage10_valid;
    end
  end

  // An uncorrectable word or a failed fill gives the verdict live with the
  // error flag, so the page is relocated rather than lost.
  always_ff @(posedge lane_clk) begin
    result_rob           <= stage10_rob;
    result_slot          <= stage10_slot;
    result_fill_error    <= stage10_error;
    result_corrected     <= !stage10_error && corrected;
    result_uncorrectable <= !stage10_error && uncorrectable;
    result_err           <= stage10_error || uncorrectable;
    result_live          <= stage10_error || uncorrectable || same;
  end

  // ---------------------------------------------------------------------------
  // Slots in flight
  // ---------------------------------------------------------------------------

  always_comb begin
    pipeline_slots = '0;
    if (stage7_valid) begin
      pipeline_slots[stage7_address[7:2]] = 1'b1;
    end
    if (stage8_valid) begin
      pipeline_slots[stage8_slot] = 1'b1;
    end
    if (stage9_valid) begin
      pipeline_slots[stage9_slot] = 1'b1;
    end
    if (stage10_valid) begin
      pipeline_slots[stage10_slot] = 1'b1;
    end
    if (result_valid) begin
      pipeline_slots[result_slot] = 1'b1;
    end
  end

endmodule
