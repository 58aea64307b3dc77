# -----------------------------------------------------------------------------
# cts.tcl  Constraints on the built tree, then timing repair
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
