# -----------------------------------------------------------------------------
# repair_settings.tcl  Repair settings of the top level's ECO round
# -----------------------------------------------------------------------------

# laypnr weighs each step of setup repair against the area it costs, and on
# the kit-update round it stopped with the dispatch paths into the
# partitions 20 ps short (RSZ-9933: 1% of the period worth 2.8% of area).
# Area counts for little at the top, whose standard cells cover less than a
# fifth of the core outside the partitions and SRAMs.
set_opt_config -area_per_period 20
