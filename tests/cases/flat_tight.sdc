# -----------------------------------------------------------------------------
# flat_tight.sdc  Top-level constraints that no layout meets
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

source constraints/gcv_top_func.sdc

# Uncertainty beyond the clk period fails setup and hold everywhere
set_clock_uncertainty -setup 800 [all_clocks]
set_clock_uncertainty -hold  800 [all_clocks]

# Clock slew limit below any buffer's output slew
set_max_transition -clock_path 10 [all_clocks]

# A constant on the ring clock port leaves every ring flop unclocked
set_case_analysis 0 [get_ports ring_clk]
