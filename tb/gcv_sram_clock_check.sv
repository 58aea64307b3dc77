// -----------------------------------------------------------------------------
// gcv_sram_clock_check.sv  SRAM clock pin rises with the core clock
// -----------------------------------------------------------------------------

module gcv_sram_clock_check #(
  parameter string PIN = "clk"
) (
  input logic clock_pin
);

  realtime pin_rise;
  realtime core_rise;
  bit      pin_rose;
  bit      core_rose;
  int      unjudged;
  bit      reported;

  initial begin
    pin_rise = 0.0;
    core_rise = 0.0;
    pin_rose = 1'b0;
    core_rose = 1'b0;
    unjudged = 0;
    reported = 1'b0;
  end

  // A pin that keeps rising with no core clock to judge it by fails
  always @(posedge clock_pin) begin
    if (clock_pin === 1'b1) begin
      pin_rise = $realtime;
      pin_rose = 1'b1;
      unjudged++;
      if (unjudged > 4 && !reported) begin
        gcv_tb_pkg::fail($sformatf("%m: %s rises, but no core clock is seen to judge it by", PIN));
        reported = 1'b1;
      end
    end
  end

  always @(posedge gcv_clock_check_pkg::core_clk) begin
    if (gcv_clock_check_pkg::core_clk === 1'b1) begin
      core_rise = $realtime;
      core_rose = 1'b1;
    end
  end

  // Every rise of the pin since the last check must have come at the core
  // clock's own rising edge. An inverted pin rises at the falling edge.
  always @(negedge gcv_clock_check_pkg::core_clk) begin
    if (pin_rose && !reported && !core_rose) begin
      gcv_tb_pkg::fail($sformatf("%m: %s rose at %.3f ns, before the core clock first rose", PIN, pin_rise));
      reported = 1'b1;
    end else if (pin_rose && !reported && (pin_rise != core_rise)) begin
      gcv_tb_pkg::fail($sformatf("%m: %s rose at %.3f ns, not with the core clock (last rise %.3f ns)",
                                 PIN, pin_rise, core_rise));
      reported = 1'b1;
    end
    pin_rose = 1'b0;
    unjudged = 0;
  end

endmodule
