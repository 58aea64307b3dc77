# -----------------------------------------------------------------------------
# repair_settings.tcl  Repair settings of the kit-update ECO rounds
# -----------------------------------------------------------------------------

# laypnr weighs each step of setup repair against the area it costs. On the
# kit-update rounds it stopped with paths 17 to 20 ps short on its own
# extraction (RSZ-9933: 1% of the period worth 2.8% of area). At a price
# of 20 the top's round still found every further step dearer (14.4% of
# area for 1% of the period), so the price is set well above that.
set_opt_config -area_per_period 60
