# -----------------------------------------------------------------------------
# eco_slew.tcl  Slew repair on the routed top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------

# Slew limits bind at the slow corner only
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The repair aims below the cells' own limit, by a design-wide limit
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]

# Pins of data nets over their limit. The clock tree's own slew is measured
# on the router's extraction by the flat timing check, since this
# extraction reads the wide trunk at the minimum width.
proc data_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
remove_fillers
global_route -start_incremental

# The driver of each net over the limit steps up through the buffer sizes of
# its own threshold flavour until the net is inside it. A driver that is not
# a buffer stops the stage, since no rule for it is written here.
set sizes {2 3 4 6f 8 10 12 16f 24}
set resized 0
for {set round 1} {$round <= [llength $sizes]} {incr round} {
  set pins [data_violations]
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach name $pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      error "eco_slew: $name ($master) drives a net over its slew limit and is not a buffer"
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      error "eco_slew: $name ($master) has no larger buffer in the list"
    }
    set larger BUFx[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
    replace_cell $name $larger
    puts "eco_slew: $name $master to $larger"
    incr resized
  }
}
set left [data_violations]
puts "Drivers resized: $resized, data pins over the slew limit left: [llength $left]"
if {[llength $left] > 0} {
  error "eco_slew: pins over the slew limit remain: $left"
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

# Only the resized cells move into legal sites
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_6_eco_slew_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Router violations after the slew repair: $violations"
if {$violations > 0} {
  error "the router left $violations violations, listed in $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
