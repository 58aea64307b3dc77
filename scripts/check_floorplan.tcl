# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------
#
# openroad -exit -no_splash -no_init scripts/check_floorplan.tcl, with
# CHECK_LEVEL (gcv_top or gcv_bank), CHECK_DEF and, for the top, BANK_LEF.

set level     $::env(CHECK_LEVEL)
set def_file  $::env(CHECK_DEF)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set failures  0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Lower left corner and orientation of each partition, by bank number. The
# columns start 2 um east of the head and step by the partition width
# (140 um) and one channel (6 um). The south row stands 2 um above the die
# edge and the north row on the spine's top edge, mirrored to face it.
set bank_places {
  0 {62  2   R0}
  1 {208 2   R0}
  2 {354 2   R0}
  3 {500 2   R0}
  4 {500 194 MX}
  5 {354 194 MX}
  6 {208 194 MX}
  7 {62  194 MX}
}

# Die edge of each top level interface, by port name pattern
set top_pin_sides {
  s_sum_*     west
  m_rel_*     west
  m_map_*     north
  s_upd_*     south
  ring_*      south
  scan_*      south
  test_mode   south
  rst_n       south
  clk         south
}

# Placement puts partition pins on the routing tracks, which moves a
# partition by up to about 0.1 um from its planned corner.
set die_size          {642 328}
set head_width        60
set spine             {134 194}
set place_tolerance   0.15
set channel_width     6
set channel_limit     12
set clock_corner      5
set top_utilization   70
set bank_utilization  {60 70}
set top_layer         [dict create gcv_top M7 gcv_bank M6]
set power_layers      {M8 M9}

# -----------------------------------------------------------------------------
# Layout and settings
# -----------------------------------------------------------------------------

if {![file exists $def_file]} {
  puts "FAIL  $level: placed DEF $def_file is missing"
  exit 1
}

set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "gcv_top"} {
  if {![file exists $::env(BANK_LEF)]} {
    puts "FAIL  $level: partition abstract $::env(BANK_LEF) is missing"
    exit 1
  }
  read_lef $::env(BANK_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Flow settings of the level, last assignment wins
set settings [dict create]
foreach mk [lsort [glob -nocomplain [file dirname [info script]]/../flow/$level/*.mk]] {
  set handle [open $mk]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
if {[dict size $settings] == 0} {
  fail "$level: no flow settings found under flow/$level"
}

# Instances by kind
set partitions {}
set rams       {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gcv_bank"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Outline and partitions
# -----------------------------------------------------------------------------

if {$level eq "gcv_top"} {
  lassign $die_size width height
  if {abs([um [$die dx]] - $width) > $place_tolerance || abs([um [$die dy]] - $height) > $place_tolerance} {
    fail "die is [um [$die dx]] x [um [$die dy]] um, planned $width x $height"
  } else {
    pass "die $width x $height um"
  }

  if {[llength $partitions] != 8} {
    fail "[llength $partitions] instances of gcv_bank, planned 8"
  }
  foreach inst $partitions {
    if {![regexp {u_bank([0-7])$} [$inst getName] -> index]} {
      fail "partition [$inst getName] has no bank number"
      continue
    }
    lassign [dict get $bank_places $index] x y orientation
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > $place_tolerance || abs([um [$box yMin]] - $y) > $place_tolerance} {
      fail "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]), planned ($x, $y)"
    } elseif {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], planned $orientation"
    } else {
      pass "[$inst getName] at ($x, $y) $orientation"
    }
  }
}

# -----------------------------------------------------------------------------
# Channels and keep-outs
# -----------------------------------------------------------------------------

# Neighbours in a row are the partitions that overlap in y
if {$level eq "gcv_top"} {
  set boxes [lsort -integer -index 0 [lmap inst $partitions {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }]]
  set channels {}
  foreach left $boxes {
    lassign $left - left_bottom left_right left_top left_name
    set nearest {}
    foreach right $boxes {
      lassign $right right_left right_bottom - right_top
      if {$right_left >= $left_right && $right_bottom < $left_top && $right_top > $left_bottom} {
        if {$nearest eq {} || $right_left < [lindex $nearest 0]} {
          set nearest $right
        }
      }
    }
    if {$nearest ne {}} {
      lappend channels [list $left_right [expr {max($left_bottom, [lindex $nearest 1])}] \
        [lindex $nearest 0] [expr {min($left_top, [lindex $nearest 3])}] "$left_name/[lindex $nearest 4]"]
    }
  }

  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high name
    set width [um [expr {$x_high - $x_low}]]
    if {$width > $channel_limit} {
      fail "channel $name is $width um wide, the limit is $channel_limit um"
      continue
    }
    set wrong_width [expr {abs($width - $channel_width) > 2 * $place_tolerance}]
    if {$wrong_width} {
      fail "channel $name is $width um wide, planned $channel_width um"
    }

    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= $x_low && [$area xMax] >= $x_high
          && [$area yMin] <= $y_low && [$area yMax] >= $y_high} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "channel $name has no hard placement blockage"
    }

    set intruders 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "channel $name is not empty, cells: $intruders"
    } elseif {$covered && !$wrong_width} {
      pass "channel $name $width um, blocked and empty"
    }
  }

  # Head and spine stay free of partitions
  lassign $spine spine_bottom spine_top
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $head_width} {
      fail "[$inst getName] reaches into the head"
    }
    if {[um [$box yMax]] > $spine_bottom + $place_tolerance && [um [$box yMin]] < $spine_top - $place_tolerance} {
      fail "[$inst getName] reaches into the spine"
    }
  }
}

# Keep-out around every macro: the flow's row halo holds no standard cell
if {![dict exists $settings MACRO_ROWS_HALO_X] || ![dict exists $settings MACRO_ROWS_HALO_Y]} {
  fail "flow/$level sets no macro row halo"
} else {
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
  set crowded 0
  foreach macro [concat $partitions $rams] {
    set box [$macro getBBox]
    set x_low  [expr {[$box xMin] - $halo_x}]
    set x_high [expr {[$box xMax] + $halo_x}]
    set y_low  [expr {[$box yMin] - $halo_y}]
    set y_high [expr {[$box yMax] + $halo_y}]
    set intruders 0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "keep-out of [$macro getName] is not empty, cells: $intruders"
      incr crowded
    }
  }
  if {$crowded == 0} {
    pass "keep-outs of [llength [concat $partitions $rams]] macros empty"
  }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Fill and decap cells are left out, as the sign-off placement figures do
set cell_area  0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set macro_area 0.0
foreach inst [concat $partitions $rams] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$level eq "gcv_top"} {
  # The top is measured over the head and spine alone
  set free_area [expr {$core_area - $macro_area}]
  set percent   [expr {100.0 * $cell_area / $free_area}]
  if {$percent > $top_utilization} {
    fail [format "top utilization %.1f%% over %d%%" $percent $top_utilization]
  } else {
    pass [format "top utilization %.1f%% (at most %d%%)" $percent $top_utilization]
  }
} else {
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign $bank_utilization low high
  if {$percent < $low || $percent > $high} {
    fail [format "partition utilization %.1f%% outside %d%% to %d%%" $percent $low $high]
  } else {
    pass [format "partition utilization %.1f%% (%d%% to %d%%)" $percent $low $high]
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side  west
  set least [lindex $gaps 1]
  foreach {name gap} $gaps {
    if {$gap < $least} {
      set side  $name
      set least $gap
    }
  }
  return $side
}

set misplaced 0
set unplaced  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED COVER FIRM}} {
    incr unplaced
    continue
  }
  set side [pin_side $bterm]

  if {$level eq "gcv_top"} {
    set expected {}
    foreach {pattern edge} $top_pin_sides {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq {}} {
      fail "port $name belongs to no interface"
    } elseif {$side ne $expected} {
      fail "port $name is on the $side edge, its interface is on the $expected edge"
      incr misplaced
    }
  } elseif {$side ne "north"} {
    fail "partition pin $name is on the $side edge, not the spine edge"
    incr misplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced pins are not placed"
}
if {$misplaced == 0 && $unplaced == 0} {
  pass "every pin on its interface's edge"
}

# Clock pin: southwest corner at the top, middle of the spine edge in a partition
set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
  fail "no clk port"
} else {
  set box [$clock getBBox]
  if {$level eq "gcv_top"} {
    if {[um [expr {[$box xMin] - [$die xMin]}]] > $clock_corner} {
      fail "clk is [um [expr {[$box xMin] - [$die xMin]}]] um from the southwest corner"
    } else {
      pass "clk at the southwest corner"
    }
  } else {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 0.1 * [um [$die dx]]} {
      fail "clk is $offset um from the middle of the spine edge"
    } else {
      pass "clk at the middle of the spine edge"
    }
  }
}

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------

# Memories stand in facing pairs: the pins of each one, on its west edge when
# unmirrored, face its neighbour in the same rows.
foreach inst $rams {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "[$inst getName] is rotated ([$inst getOrient])"
    continue
  }
  set partner {}
  set distance {}
  foreach other $rams {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set gap [expr {abs([$other_box xMin] - [$box xMin])}]
      if {$distance eq {} || $gap < $distance} {
        set distance $gap
        set partner  $other
      }
    }
  }
  if {$partner eq {}} {
    fail "[$inst getName] has no facing partner"
    continue
  }
  set partner_east [expr {[[$partner getBBox] xMin] > [$box xMin]}]
  if {$pins_east != $partner_east} {
    fail "[$inst getName] ([$inst getOrient]) turns its pins away from [$partner getName]"
  }
}
if {[llength $rams] > 0} {
  pass "[llength $rams] memories checked in facing pairs"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech      [ord::get_db_tech]
set highest   [dict get $top_layer $level]
set max_level [[$tech findLayer $highest] getRoutingLevel]

if {![dict exists $settings MAX_ROUTING_LAYER]} {
  fail "flow/$level sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $highest} {
  fail "flow/$level routes up to [dict get $settings MAX_ROUTING_LAYER], planned $highest"
} else {
  pass "signal routing up to $highest"
}

# Signal pins and wires
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pin shapes above $highest"
}

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets routed above $highest"
}

# Supply straps only on the power layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $power_layers && [$net getSigType] ni {POWER GROUND}} {
        fail "net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}
if {$high_pins == 0 && $high_wires == 0} {
  pass "no signal above $highest"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# A chain is followed from its scan input through scan data pins (SI) and
# through each partition's own chain. Repair may put buffers on the chain, and
# a flop's output also feeds its logic, so the search looks through buffers
# and inverters for the next chain pin. A wire from a far partition to the
# scan pins in the head can hold several dozen repeaters.
proc chain_successor {net depth end} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end} {
      return [list port $bterm]
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $iterm]
    }
    if {[$master getName] eq "gcv_bank" && [regexp {scan_in} $pin]} {
      return [list partition $iterm]
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach inst $buffers {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set found [chain_successor $next [expr {$depth - 1}] $end]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows one chain and returns {end flops}, where end is the port reached
proc follow_chain {start_net end} {
  set net   $start_net
  set flops 0
  while {$flops < 1000000} {
    lassign [chain_successor $net 64 $end] kind object
    switch -- $kind {
      port {
        return [list [$object getName] $flops]
      }
      flop {
        incr flops
        set net [output_net [$object getInst]]
      }
      partition {
        set pin [[$object getMTerm] getName]
        set out [[$object getInst] findITerm [string map {scan_in scan_out} $pin]]
        if {$out eq "NULL"} {
          return [list "" $flops]
        }
        set net [$out getNet]
      }
      default {
        return [list "" $flops]
      }
    }
    if {$net eq "NULL"} {
      return [list "" $flops]
    }
  }
  return [list "" $flops]
}

# The reset synchronizers keep their flops with asynchronous clear, which
# test_mode bypasses in shift, so they alone may stay off the chains.
set scan_flops 0
set plain_flops 0
set reset_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $name] && [regexp {reset_pipe\.u_[a-z]+_sync\.stage} [$inst getName]]} {
    incr reset_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    incr plain_flops
  }
}

if {$scan_flops == 0} {
  puts "skip  scan chains: no scan flops yet, the chains are stitched after global placement"
} else {
  set chained 0
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in\[\d+\]|ring_scan_in|scan_in)$} [$bterm getName]]} {
      lappend starts $bterm
    }
  }
  foreach bterm $starts {
    set name [$bterm getName]
    set expected [string map {scan_in scan_out} $name]
    if {[$bterm getNet] eq "NULL"} {
      fail "scan chain from $name is not connected"
      continue
    }
    lassign [follow_chain [$bterm getNet] $expected] end flops
    if {$end ne $expected} {
      fail "scan chain from $name ends at '$end' after $flops flops, not at $expected"
    } else {
      incr chained $flops
      pass "scan chain $name to $expected, $flops flops at this level"
    }
  }
  if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
  if {$plain_flops > 0} {
    fail "$plain_flops flops are not scan flops"
  }
  if {$reset_flops > 0} {
    pass "$reset_flops reset synchronizer flops off the chains"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "$level floorplan check: $failures failed"
  exit 1
}
puts "$level floorplan check: passed"
