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
