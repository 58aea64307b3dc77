# -----------------------------------------------------------------------------
# eco_check.tcl  Slack of a repaired layout at one corner
# -----------------------------------------------------------------------------

# One corner a session, from DEF and extracted parasitics, as sign-off
# times it
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corner $::env(ECO_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_def $::env(ECO_DEF)

# Parasitics before and after the constraints, as in the repair
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set hold_margin $::env(ECO_HOLD_MARGIN)
set short [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1]

puts ""
puts "Slack of [file tail $::env(ECO_DEF)] at corner $corner"
puts [format "  %-24s %8.1f ps" "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "  %-24s %8.1f ps" "hold wns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "  %-24s %8d" "hold under $hold_margin ps" [llength $short]]

foreach side {min max} check {hold setup} {
  set missed [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $missed] == 0} {
    continue
  }
  puts ""
  puts "ECO CHECK FAILED: $check is negative at $corner on [llength $missed] endpoints"
  foreach path [lrange $missed 0 19] {
    puts [format "  %8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
