// -----------------------------------------------------------------------------
// gcv_clock_binds.sv  Clock checks bound into the top and the kit cells
// -----------------------------------------------------------------------------

// The checks are bound to the macro and clock gate cells by module name, so
// they reach every instance in the RTL, in the flat mutant models and in
// the netlists alike. The sign-off testbench must not reach inside the
// design, so these files are listed in tests/bench_files.f alone and not in
// the levels' design files.

bind gcv_top gcv_mode_probe u_mode_probe (
  .clk       (clk),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);

bind ICGx1_ASAP7_75t_R gcv_gate_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);

bind fakeram_256x128 gcv_sram_clock_check #(.PIN("clk")) u_clock_check (
  .clock_pin (clk)
);

bind fakeregfile_128x64 gcv_sram_clock_check #(.PIN("wclk")) u_write_clock_check (
  .clock_pin (wclk)
);

bind fakeregfile_128x64 gcv_sram_clock_check #(.PIN("rclk")) u_read_clock_check (
  .clock_pin (rclk)
);
