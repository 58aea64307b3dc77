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
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> name slew]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend pins $name
    set ::violation_slew($name) $slew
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
# its own threshold flavour until the net is inside it. The list holds
# every buffer size of the library that the repair may place, in order of
# drive. A driver that is not a buffer stops the stage, since no rule for
# it is written here.
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set resized 0
set split {}
for {set round 1} {$round <= [llength $sizes]} {incr round} {
  set pins [data_violations]
  set drivers {}
  set loads {}
  foreach name $pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[$term getInst] getName]
        if {![dict exists $split $driver]} {
          dict set drivers $driver [$term getInst]
          dict lappend loads $driver $name
        }
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      error "eco_slew: $name ($master) drives a net over its slew limit and is not a buffer"
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
      error "eco_slew: $name ($master) is not in the list of buffer sizes"
    }
    if {$index == [llength $sizes] - 1} {
      dict set split $name [dict get $loads $name]
      foreach pin [dict get $loads $name] {
        puts "eco_slew: $name at $master leaves $pin at $::violation_slew($pin) ps"
      }
      continue
    }
    set larger BUFx[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
    replace_cell $name $larger
    puts "eco_slew: $name $master to $larger"
    incr resized
  }
}

# A net that the largest buffer cannot bring inside the limit is held by the
# resistance of its wire, not by its driver. The driver goes back to its
# size before this stage, and the loads over the limit get a repeater of the
# driver's flavour, half way between the driver and their centre, which
# parts the wire in two. The new nets have no parasitics until they are
# routed, so their slew is judged by the sign-off extraction of the result.
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
dict for {name pins} $split {
  set inst [$block findInst $name]
  set original [lindex [dict get $before $name] 0]
  regexp {_ASAP7_75t_(\w+)$} $original -> flavour
  replace_cell $name $original
  lassign [$inst getLocation] x y
  set load_x 0
  set load_y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] pin_x pin_y
    set load_x [expr {$load_x + $pin_x}]
    set load_y [expr {$load_y + $pin_y}]
  }
  set count [llength $pins]
  set location [list [expr {($x + $load_x / double($count)) / 2.0 / $dbu}] \
                     [expr {($y + $load_y / double($count)) / 2.0 / $dbu}]]
  set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_$flavour -load_pins $pins \
                  -location $location -buffer_name slew_repeater -net_name slew_repeater]
  puts "eco_slew: $name back to $original, $count load(s) behind [$repeater getName] at $location um"
  incr repeaters
}

set left [data_violations]
puts "Drivers resized: $resized, repeaters added: $repeaters, data pins over the slew limit left: [llength $left]"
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
