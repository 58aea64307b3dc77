// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Functional model of the integrated clock gate
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
