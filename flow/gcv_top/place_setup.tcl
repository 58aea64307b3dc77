# -----------------------------------------------------------------------------
# place_setup.tcl  Port register bands and spine density limit
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# West edge of the partitions, which bounds the head
set head_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gcv_bank"} {
    set head_right [expr {min($head_right, [[$inst getBBox] xMin])}]
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The placer pulls an input register towards the logic it feeds, which lies
# along the spine, so the map, summary and notice registers ended 180 to 240
# um from their pins and their wires crowded the spine's west end. Every
# port register is kept in a band along its own edge of the head; other
# cells may share the bands.
set band_depth [expr {int(10.0 * $dbu)}]
set west_depth [expr {int(8.0 * $dbu)}]
set band_start [expr {[$core xMin] + $west_depth + int(2.0 * $dbu)}]
set band_end   [expr {$head_right - int(2.0 * $dbu)}]

# Edge, box and port patterns of each band
set bands [list \
  west  [list [$core xMin] [$core yMin] [expr {[$core xMin] + $west_depth}] [$core yMax]] \
        {s_sum_* m_rel_*} \
  north [list $band_start [expr {[$core yMax] - $band_depth}] $band_end [$core yMax]] \
        {m_map_*} \
  south [list $band_start [$core yMin] $band_end [expr {[$core yMin] + $band_depth}]] \
        {s_upd_* ring_in_* ring_out_*}]

# A register whose D is the port's net, or whose QN reaches an output port
# directly or through one inverter or buffer
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set inst ""
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
        }
      }
      if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} {
        return ""
      }
    }
    return $inst
  }
  return ""
}

foreach {edge box patterns} $bands {
  set region [odb::dbRegion_create $block port_${edge}]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region port_${edge}]

  set registers {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set inst [port_register $bterm]
        if {$inst ne "" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
          lappend registers $inst
        }
        break
      }
    }
  }
  utl::info FLW 904 "place_setup: [llength $registers] port registers held on the $edge edge"
}

# -----------------------------------------------------------------------------
# Spine west end
# -----------------------------------------------------------------------------

# About 1,200 wires leave the head into the spine here, beside the pins of
# u_bank0 and u_bank7. At the placer's 60% the merge logic filled this end
# and global routing overflowed there, so the first 80 um of the spine are
# held to 35%. With that alone the merge moved into the head's east half
# beside the spine, at 60 to 69%, and the vertical layers overflowed at the
# corner of u_bank7. That half is held to 45% from 20 um below the spine
# to 20 um above it, which leaves room in the head's north and south parts.
set spine_bottom $::env(SPINE_BOTTOM)
set spine_top    $::env(SPINE_TOP)
set spine_start  [expr {$head_right / double($dbu)}]
create_blockage -region [list $spine_start $spine_bottom [expr {$spine_start + 80.0}] $spine_top] \
  -max_density 35
create_blockage -region [list [expr {$spine_start - 30.0}] [expr {$spine_bottom - 20.0}] \
  $spine_start [expr {$spine_top + 20.0}]] -max_density 45

# -----------------------------------------------------------------------------
# Spine taps and broadcast repeater
# -----------------------------------------------------------------------------

# Each tap drives its partition's dsp_, fil_ and upd_ pins, which lie along
# the whole spine edge of the partition. Placed by wirelength alone, a tap's
# entry registers were pulled toward the head by the broadcast, and its
# select drove up to 500 um of wire to the partition. Each tap is held in a
# band of the spine along its own partition's edge.
set tap_depth [expr {int($::env(TAP_BAND_DEPTH) * $dbu)}]
set tap_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcv_bank"} {
    continue
  }
  regexp {u_bank([0-7])$} [$inst getName] -> index
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_bottom * $dbu} {
    set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $tap_depth}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMin] - $tap_depth}] [$box xMax] [$box yMin]]
  }
  set region [odb::dbRegion_create $block tap_$index]
  odb::dbBox_create $region {*}$band
  $region setRegionType INCLUSIVE
  dict set tap_groups u_tap$index [odb::dbGroup_create $region tap_$index]
}

# The repeater stands at the middle of the broadcast's run, between the
# front end at the head's east edge and the centre of the farthest tap
set far_centre 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gcv_bank"} {
    set box [$inst getBBox]
    set far_centre [expr {max($far_centre, ([$box xMin] + [$box xMax]) / 2)}]
  }
}
set repeater_x [expr {($head_right + $far_centre) / 2}]
set repeater_y [expr {int(($spine_bottom + $spine_top) / 2.0 * $dbu)}]
set half_width [expr {int($::env(REPEATER_BOX_WIDTH) * $dbu / 2)}]
set half_height [expr {int($::env(REPEATER_BOX_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block repeater]
odb::dbBox_create $region [expr {$repeater_x - $half_width}] [expr {$repeater_y - $half_height}] \
  [expr {$repeater_x + $half_width}] [expr {$repeater_y + $half_height}]
$region setRegionType INCLUSIVE
dict set tap_groups u_repeater [odb::dbGroup_create $region repeater]

set held 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_tap[0-7]|u_repeater)\.} [$inst getName] -> unit] && [$inst getGroup] eq "NULL"} {
    [dict get $tap_groups $unit] addInst $inst
    incr held
  }
}

# Synthesis names the select's gates apart from their tap, so the logic
# that drives each partition's dsp_ pins is found backward from the pins,
# as far as the tap's registers, and joins the tap's group.
set select_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcv_bank"} {
    continue
  }
  regexp {u_bank([0-7])$} [$inst getName] -> index
  set group [dict get $tap_groups u_tap$index]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match dsp_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]
          || [$cell getGroup] ne "NULL"} {
        continue
      }
      $group addInst $cell
      incr select_cells
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
utl::info FLW 905 "place_setup: $held tap and repeater cells and $select_cells select cells held in their regions"

# The front end's launch registers stand at the head's east edge on the
# spine, where the broadcast leaves for the repeater. Placed by wirelength
# they spread 150 um north and south of the spine.
set launch_depth [expr {int($::env(LAUNCH_BAND_DEPTH) * $dbu)}]
set region [odb::dbRegion_create $block launch]
odb::dbBox_create $region [expr {$head_right - $launch_depth}] [expr {int($spine_bottom * $dbu)}] \
  $head_right [expr {int($spine_top * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region launch]
set launch_registers 0
foreach inst [$block getInsts] {
  if {[string match u_front.launch_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr launch_registers
  }
}
utl::info FLW 906 "place_setup: $launch_registers launch registers held at the head's east edge"
