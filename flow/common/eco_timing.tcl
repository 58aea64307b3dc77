# -----------------------------------------------------------------------------
# eco_timing.tcl  Hold and setup repair on a routed layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------

# Libraries of every corner. With a second extraction, each corner is timed
# again on it under the name CORNER_wide.
set wide_corners {}
if {[info exists ::env(ECO_WIDE_SPEF)]} {
  set wide_corners [lmap corner $::env(CORNERS) { string cat $corner _wide }]
}
define_corners {*}$::env(CORNERS) {*}$wide_corners
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
    if {[llength $wide_corners]} {
      read_liberty -corner ${corner}_wide $file
    }
  }
}

proc read_parasitics {} {
  read_spef $::env(ECO_SPEF)
  foreach corner $::wide_corners {
    read_spef -corner $corner $::env(ECO_WIDE_SPEF)
  }
}

# Routed layout
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The port budgets count from the tree's mean arrival, which the constraints
# measure as they are read, so the parasitics come first. They are read again
# afterwards, because the timer keeps the loads that it had when the arrival
# was measured.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Wire estimates for the nets that the repair makes or changes
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc report_slack {title} {
  puts ""
  puts "$title"
  puts [format "  %-8s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner [concat $::env(CORNERS) $::wide_corners] {
    puts [format "  %-8s %10.1f %10.1f %10.1f %10.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set short [find_timing_paths -path_delay min -slack_max $::hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts "  hold endpoints under the margin of $::hold_margin: [llength $short]"
}

# The router's timer counts an output's budget from the early clock arrival
# at the reference register, so output paths read up to 18 ps worse here than
# in sign-off. The check after the repair times them as sign-off does.
report_slack "Slack before the repair"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell as it stands, to find the new, resized and moved ones later
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routing layers and reserves as the floorplan stage set them
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
}

# Fillers out and the global router ready for edits
remove_fillers
global_route -start_incremental

# Hold first, then setup where it misses
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}

# Hold repair can stop short of the margin at some endpoints (RSZ-0064).
# Each of them gets a delay cell in front of its pin, one a round. A cell
# that costs its endpoint the setup margin is taken out again, and that
# endpoint is left as it is.
set mended 0
set refused {}
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $refused $name]} {
      continue
    }
    if {[catch {insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
                  -buffer_name eco_hold -net_name eco_hold} cell]} {
      dict set refused $name $cell
      continue
    }
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $late] && [get_property [lindex $late 0] slack] < $setup_margin} {
      remove_buffers [list $cell]
      dict set refused $name "setup margin"
    } else {
      incr added
    }
  }
  incr mended $added
  if {$added == 0} {
    break
  }
}
puts "Delay cells put in front of endpoints under the hold margin: $mended"
puts "Endpoints left under the hold margin by the delay cells: [dict size $refused]"
dict for {name reason} $refused {
  puts "  $name: $reason"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move into legal sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every net of a new, resized or moved cell loses its wires and is routed
# again from fresh guides.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells new, resized or moved: $changed, nets routed again: [dict size $touched]"

# Guides for the changed nets, then detailed routing
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Violations left by the router
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Router violations after the repair: $violations"
if {$violations > 0} {
  error "the router left $violations violations, listed in $drc_report"
}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_slack "Slack after the repair, on the parasitics from before it"
write_db $::env(ECO_OUT)
