# -----------------------------------------------------------------------------
# report_timing.tcl  Slack of a saved stage at one corner
# -----------------------------------------------------------------------------

# One corner a session, as sign-off times them. Placement estimates the wires.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

if {$::env(REPORT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_TREE)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Summary
puts "corner     $::env(REPORT_CORNER)"
puts "setup wns  [format %.1f [worst_slack -max]] ps"
puts "setup tns  [format %.1f [total_negative_slack -max]] ps"
puts "hold wns   [format %.1f [worst_slack -min]] ps"
puts "hold tns   [format %.1f [total_negative_slack -min]] ps"

# Worst setup paths with their logic depth
puts ""
puts [format "%-9s %-6s %-60s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  # The pins run from the end back to the clock source; the data path
  # starts at the launching register's clock pin or at an input port.
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      break
    }
    incr first
  }
  if {$first == [llength $pins]} {
    set first 0
  }
  set data [lrange $pins $first end]
  set depth [expr {max(0, ([llength $data] - 2) / 2)}]
  set start [get_full_name [lindex $data 0]]
  set end [get_full_name [lindex $data end]]
  set slack [sta::format_time [$path_end slack] 1]
  puts [format "%-9s %-6d %-60s %s" $slack $depth $start $end]
}

puts ""
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
