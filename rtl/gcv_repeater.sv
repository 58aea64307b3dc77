// -----------------------------------------------------------------------------
// gcv_repeater.sv  Broadcast repeater registers in the spine
// -----------------------------------------------------------------------------

module gcv_repeater (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           launch_valid,
  input  logic [7:0][2:0]      launch_bank,
  input  logic [7:0][1:0]      launch_rank,
  input  logic [7:0][31:0]     launch_lba,
  input  logic [29:0]          launch_base,

  output logic [7:0]           repeat_valid,
  output logic [7:0][2:0]      repeat_bank,
  output logic [7:0][1:0]      repeat_rank,
  output logic [7:0][31:0]     repeat_lba,
  output logic [29:0]          repeat_base
);

  // ---------------------------------------------------------------------------
  // Reset copy
  // ---------------------------------------------------------------------------

  // Released in the same cycle as the taps' copies, so the stage is never
  // out of step with the taps it feeds.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Broadcast stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repeat_valid <= '0;
    end else begin
      repeat_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    repeat_bank <= launch_bank;
    repeat_rank <= launch_rank;
    repeat_lba  <= launch_lba;
    repeat_base <= launch_base;
  end

endmodule
