// -----------------------------------------------------------------------------
// gcv_ecc_fix.sv  SEC-DED (128,120) single-bit correction
// -----------------------------------------------------------------------------

module gcv_ecc_fix
  import gcv_pkg::*;
(
  input  logic [ECC_DATA_BITS-1:0] data,
  input  logic [6:0]               syndrome,
  input  logic                     parity,
  output logic [ECC_DATA_BITS-1:0] data_fixed,
  output logic                     corrected,
  output logic                     uncorrectable
);

  // Flip the data bit whose column matches. A syndrome that matches no data
  // column points at a check bit, and the data is then left as read.
  for (genvar index = 0; index < ECC_DATA_BITS; index++) begin : g_fix
    localparam logic [6:0] CODE = ecc_code(index);
    assign data_fixed[index] = data[index] ^ (parity & (syndrome == CODE));
  end

  // Error flags
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 7'd0);

endmodule
