// -----------------------------------------------------------------------------
// gcv_mode_probe.sv  Copies the top's clock and scan mode pins
// -----------------------------------------------------------------------------

module gcv_mode_probe (
  input logic clk,
  input logic scan_en,
  input logic test_mode
);

  // Written in a process at every clock edge, because Verilator raises no
  // event on a package variable that a continuous assignment drives.
  always @(clk) begin
    gcv_clock_check_pkg::scan_en   = scan_en;
    gcv_clock_check_pkg::test_mode = test_mode;
    gcv_clock_check_pkg::core_clk  = clk;
  end

endmodule
