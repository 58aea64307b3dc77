// -----------------------------------------------------------------------------
// gcv_sync.sv  Flip-flop synchronizer with synchronous clear
// -----------------------------------------------------------------------------

module gcv_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // stage[0] is the capture flop and feeds stage[1] only
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
