# -----------------------------------------------------------------------------
# kit_eco.tcl  Kit-update ECO round on a routed layout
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

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The port budgets count from the tree's mean arrival, which the constraints
# measure as they are read, so the parasitics come first and are read again
# after them.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Wire estimates of the updated kit for the nets that the round makes or
# changes, and the updated kit's cell bar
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
  puts "  setup endpoints under the margin of $::setup_margin:\
    [llength [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000000 -endpoint_path_count 1]]"
  puts "  hold endpoints under the margin of $::hold_margin:\
    [llength [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 1000000 -endpoint_path_count 1]]"
}

report_slack "Slack before the round"

# Every cell as it stands but the fillers, to find the new, resized, moved
# and removed ones later
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------

# A banned instance takes the allowed cell of the same function nearest to
# it: an SLVT sequential cell its LVT twin, a fractional drive the smallest
# whole drive of its flavour. The pins must match by name.
set banned {}
foreach name $::env(KIT_BANNED) {
  dict set banned $name 1
}

proc allowed_cell {name} {
  if {[dict exists $::banned $name]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return [lindex $cells 0]
}

proc pin_names {master} {
  lsort [lmap term [$master getMTerms] { $term getName }]
}

proc replacement {name} {
  set candidates {}
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
    lappend candidates ${stem}_ASAP7_75t_L
  }
  if {[regexp {^(.*)xp(33|67)(_ASAP7_75t_.*)$} $name -> function drive flavour]} {
    foreach drive {x1 x1p5 x2 x3} {
      lappend candidates $function$drive$flavour
    }
  }
  foreach candidate $candidates {
    if {[allowed_cell $candidate] ne ""} {
      return $candidate
    }
  }
  return ""
}

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned $name]} {
    continue
  }
  set target [replacement $name]
  set target_master [expr {$target eq "" ? "NULL" : [[ord::get_db] findMaster $target]}]
  if {$target_master eq "NULL" || [pin_names $master] ne [pin_names $target_master]} {
    lappend unswapped "[$inst getName] ($name)"
    continue
  }
  replace_cell [$inst getName] [lindex [get_lib_cells */$target] 0]
  incr swapped
}
puts ""
puts "Banned instances swapped: $swapped"
if {[llength $unswapped]} {
  puts "Banned instances with no allowed replacement: [llength $unswapped]"
  foreach entry [lrange $unswapped 0 19] {
    puts "  $entry"
  }
  error "banned instances are left in the layout"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Routing layers and reserves as the floorplan stage set them
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
}

remove_fillers
global_route -start_incremental

# Repair settings from the make include of the layout program. Without
# them the repair left paths 17 to 20 ps short on the router's extraction
# at both levels, weighing the area that further steps cost.
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
  source $::env(ECO_REPAIR_TCL)
}

# The higher wire capacitance slows every wire-heavy path and slew, so
# electrical limits and setup come first, and hold last within the setup
# margin. Setup repair may size, buffer, clone and swap like pins, which
# the frozen logic allows, but rebuilds no cone.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Setup repair sets apart a few ends that lie far behind all others and
# leaves them short. On the top, the electrical repair of
# the first round rebuilds the broadcast chains from u_repeater to u_tap3
# and u_tap4 out of BUFx2 cells, about 200 ps short, and setup repair
# sets those ends apart in every round. The ends more than 5% of the clock's
# period short after the repair are taken here: each buffer on the worst
# path to such an end steps up through the buffer sizes of its own
# threshold flavour, one size a pass, until the end meets setup or no
# buffer on its path can grow. Ends nearer are left to the repair and the
# next round. Buffers that the steps before this one must keep
# (dont_touch) and cells of the kit's bar are passed by.
set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set behind [expr {-0.05 * [get_property [get_clocks clk] period]}]
set far_ends [lmap path [find_timing_paths -path_delay max -slack_max $behind -group_path_count 1000 \
                           -endpoint_path_count 1] { get_property $path endpoint }]
puts "Endpoints more than [format %.1f [expr {-$behind}]] ps short after the repair: [llength $far_ends]"
set grown 0
for {set pass 1} {$pass < [llength $buffer_sizes]} {incr pass} {
  set paths {}
  foreach pin $far_ends {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < 0} {
      lappend paths $path
    }
  }
  if {[llength $paths] == 0} {
    break
  }
  set stepped {}
  foreach path $paths {
    # The data part starts at the launching register's clock pin
    set pins [lreverse [[$path path] pins]]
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
    foreach pin [lrange $pins $first end] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      # Ports have no instance
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $stepped $name] || [$inst isDoNotTouch]} {
        continue
      }
      if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
      }
      set index [lsearch -exact $buffer_sizes $size]
      if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
        continue
      }
      set larger BUFx[lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
      set cells [get_lib_cells -quiet */$larger]
      if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
        continue
      }
      replace_cell $name $larger
      dict set stepped $name $larger
    }
  }
  if {[dict size $stepped] == 0} {
    break
  }
  incr grown [dict size $stepped]
}
puts "Buffer steps on their paths: $grown"
set short 0
foreach pin $far_ends {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path ne "" && [get_property $path slack] < 0} {
    incr short
  }
}
puts "Of those endpoints, left with negative setup slack: $short"

# Hold repair can leave endpoints with negative slack (RSZ-0064). Each gets
# a delay cell in front of its pin, one a round, taken out again where it
# makes setup negative.
set mended 0
set refused {}
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $refused $name]} {
      continue
    }
    if {[catch {insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
                  -buffer_name kit_hold -net_name kit_hold} cell]} {
      dict set refused $name $cell
      continue
    }
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $late] && [get_property [lindex $late 0] slack] < 0} {
      remove_buffers [list $cell]
      dict set refused $name "setup"
    } else {
      incr added
    }
  }
  incr mended $added
  if {$added == 0} {
    break
  }
}
puts "Delay cells put in front of endpoints with negative hold slack: $mended"
puts "Endpoints left with negative hold slack by the delay cells: [dict size $refused]"
dict for {name reason} $refused {
  puts "  $name: $reason"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells that the round left alone are locked, so that only new, swapped
# and resized cells move into legal sites.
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

# Every net of a new, swapped, resized or moved cell loses its wires and is
# routed again from fresh guides.
set changed 0
set touched {}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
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
puts "Cells new, swapped, resized or moved: $changed, removed: $removed, nets routed again: [dict size $touched]"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Router violations after the round: $violations"
if {$violations > 0} {
  error "the router left $violations violations, listed in $drc_report"
}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_slack "Slack after the round, on the parasitics from before it"
write_db $::env(ECO_OUT)
