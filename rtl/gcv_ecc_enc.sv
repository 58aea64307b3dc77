// -----------------------------------------------------------------------------
// gcv_ecc_enc.sv  SEC-DED (128,120) encoder
// -----------------------------------------------------------------------------

module gcv_ecc_enc
  import gcv_pkg::*;
(
  input  logic [ECC_DATA_BITS-1:0] data,
  output logic [ECC_WORD_BITS-1:0] word
);

  logic [ECC_CHECK_BITS-1:0] check;

  // Hamming check bits
  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check
    localparam logic [ECC_DATA_BITS-1:0] MASK = ecc_check_mask(3'(check_index));
    assign check[check_index] = ^(data & MASK);
  end

  // Overall parity
  localparam logic [ECC_DATA_BITS-1:0] PARITY_MASK = ecc_parity_mask();
  assign check[7] = ^(data & PARITY_MASK);

  assign word = {check, data};

endmodule
