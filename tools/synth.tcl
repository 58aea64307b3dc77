# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level to ASAP7 cells
# -----------------------------------------------------------------------------
# Called as: gatesyn tools/synth.tcl TOP OUT_DIR, with SYNTH_* from make

lassign $argv top out_dir

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Registers stay as written and in their own polarity, so that the sign-off
# structure check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules so that cells can be counted per unit; logic is still
# optimized across their borders.
set_keep_hierarchy -all -across

set_memory_limit 16384

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port delays count from the registers' mean clock arrival, so no clock tree
# is added to the port paths
set_clock_latency 0 [all_clocks]

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------

# The stages guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages $out_dir/stages

report_results                    > $out_dir/results.txt
report_cell_usage                 > $out_dir/cells_by_unit.txt
report_cell_usage -flat           > $out_dir/cells.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_checks -path_count 20      > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/synth.v

# -----------------------------------------------------------------------------
# Cell count
# -----------------------------------------------------------------------------

# Count the cells of each unit by the first part of their path, and the share
# of each threshold flavour.
set units {}
set flavours {}
set total 0
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    dict incr flavours $flavour
  } elseif {![regexp {^(fakeram|fakeregfile)} $cell] && [lsearch -exact $::env(SYNTH_BLACKBOXES) $cell] < 0} {
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(level)"}]
  dict incr units $unit
  incr total
}
close $netlist

set summary [open $out_dir/summary.txt w]
puts $summary "$top: $total cells"
dict for {flavour count} $flavours {
  puts $summary [format "  %-20s %8d  %5.1f%%" "flavour $flavour" $count [expr {100.0 * $count / $total}]]
}
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $summary [format "  %-20s %8d" $unit [dict get $units $unit]]
}
close $summary
