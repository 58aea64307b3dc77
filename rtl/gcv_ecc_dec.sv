// -----------------------------------------------------------------------------
// gcv_ecc_dec.sv  SEC-DED (128,120) syndrome and parity
// -----------------------------------------------------------------------------

module gcv_ecc_dec
  import gcv_pkg::*;
(
  input  logic [ECC_WORD_BITS-1:0] word,
  output logic [6:0]               syndrome,
  output logic                     parity
);

  logic [ECC_DATA_BITS-1:0] data;

  assign data = word[ECC_DATA_BITS-1:0];

  // Recomputed against stored check bits
  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_syndrome
    localparam logic [ECC_DATA_BITS-1:0] MASK = ecc_check_mask(3'(check_index));
    assign syndrome[check_index] = ^{data & MASK, word[ECC_DATA_BITS + check_index]};
  end

  // Parity over the whole stored word
  assign parity = ^word;

endmodule
