// -----------------------------------------------------------------------------
// gcv_gate_check.sv  Lane clock gate opens only for its enable
// -----------------------------------------------------------------------------

module gcv_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  logic enabled;
  logic disabled;
  logic pulsed;
  bit   primed;
  int   unknown_mode;
  bit   reported;

  // The mode comes from the top's pins, not from the cell's SE pin, so that
  // a gate held open in functional mode is seen.
  function automatic bit functional_mode();
    return (gcv_clock_check_pkg::scan_en === 1'b0) && (gcv_clock_check_pkg::test_mode === 1'b0);
  endfunction

  initial begin
    enabled = 1'b0;
    disabled = 1'b0;
    pulsed = 1'b0;
    primed = 1'b0;
    unknown_mode = 0;
    reported = 1'b0;
  end

  // Enable as the latch closes. The first rise comes before the latch has
  // been open, so a random start is not judged.
  always @(posedge CLK) begin
    enabled = primed && (ENA === 1'b1);
    disabled = primed && (ENA === 1'b0);
  end

  always @(posedge GCLK) begin
    pulsed = 1'b1;
  end

  // Judged half a cycle later, clear of the edge's races. A mode that stays
  // unknown would leave the check idle, so it fails.
  always @(negedge CLK) begin
    if ($isunknown({gcv_clock_check_pkg::scan_en, gcv_clock_check_pkg::test_mode})) begin
      unknown_mode++;
      if (unknown_mode > 4 && !reported) begin
        gcv_tb_pkg::fail($sformatf("%m: scan mode unknown, so the gate cannot be judged"));
        reported = 1'b1;
      end
    end else begin
      unknown_mode = 0;
    end
    if (functional_mode() && !reported) begin
      if (disabled && pulsed) begin
        gcv_tb_pkg::fail($sformatf("%m: gated clock pulsed in a cycle whose enable was low"));
        reported = 1'b1;
      end else if (enabled && !pulsed) begin
        gcv_tb_pkg::fail($sformatf("%m: gated clock stayed low in a cycle whose enable was high"));
        reported = 1'b1;
      end
    end
    pulsed = 1'b0;
    primed = 1'b1;
  end

endmodule
