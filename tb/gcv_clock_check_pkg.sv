// -----------------------------------------------------------------------------
// gcv_clock_check_pkg.sv  Core clock and mode seen at the design's ports
// -----------------------------------------------------------------------------

package gcv_clock_check_pkg;

  // Written by gcv_mode_probe, read by the clock pin checks
  logic core_clk;
  logic scan_en;
  logic test_mode;

endpackage
