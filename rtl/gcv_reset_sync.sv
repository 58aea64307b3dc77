// -----------------------------------------------------------------------------
// gcv_reset_sync.sv  Reset synchronizer, asynchronous assert, test bypass
// -----------------------------------------------------------------------------

module gcv_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic q_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The pin drives the reset directly in test mode so that scan controls it
  assign q_n = test_mode ? arst_n : stage[1];

endmodule
