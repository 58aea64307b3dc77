# -----------------------------------------------------------------------------
# abstract.tcl  Timing view and abstract of a level at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output. The constraints come without set_driving_cell,
# which would otherwise be counted into every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_LIB)

# Clock arrival at the level's own registers, which a parent level balances
# its registers to
if {[info exists ::env(VIEW_INSERTION)]} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $::env(VIEW_INSERTION_CLOCK)] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "abstract: no register of clock $::env(VIEW_INSERTION_CLOCK)"
  }
  set channel [open $::env(VIEW_INSERTION) w]
  puts $channel [format "clock %s registers %d min %.1f max %.1f" $::env(VIEW_INSERTION_CLOCK) \
                   [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $channel
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
