// -----------------------------------------------------------------------------
// gcv_notice.sv  Map-update notice intake and bank routing
// -----------------------------------------------------------------------------

module gcv_notice
  import gcv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_enable,

  input  logic                    s_upd_valid,
  output logic                    s_upd_ready,
  input  logic [31:0]             s_upd_lba,

  output logic [BANKS-1:0]        notice_valid,
  output logic [SEGMENT_BITS-1:0] notice_segment,
  output logic                    notice_accepted
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Plain registers at the pins, as on the summary port. s_upd_ready is low
  // through reset, so port_ready clears within the reset.
  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_lba;

  always_ff @(posedge clk) begin
    port_valid <= s_upd_valid;
    port_ready <= s_upd_ready;
    port_lba   <= s_upd_lba;
  end

  // ---------------------------------------------------------------------------
  // Bank hash and notice register
  // ---------------------------------------------------------------------------

  logic       arrival;
  logic [2:0] notice_bank;

  assign arrival     = port_valid && port_ready;
  assign notice_bank = bank_of(port_lba);

  // The notice leaves two cycles after the handshake, two cycles ahead of a
  // summary entry accepted with it at the bank's pins, so later entries
  // always see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_upd_ready     <= 1'b0;
      notice_valid    <= '0;
      notice_accepted <= 1'b0;
    end else begin
      s_upd_ready <= port_enable;
      for (int bank = 0; bank < BANKS; bank++) begin
        notice_valid[bank] <= arrival && (notice_bank == 3'(bank));
      end
      notice_accepted <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    notice_segment <= port_lba[31:9];
  end

endmodule
