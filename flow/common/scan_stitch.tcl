# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

# The clk flops form two chains and the ring_clk flops one, so no chain
# mixes clocks. SDFH has only QN, so every stage of a chain inverts.

# The flow sources this file inside a procedure, so the procedures below
# share the database unit through a global.
set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# Follow the clock net back through clock gates and buffers to a port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan_stitch: [$inst getName] is clocked by no known port" }
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]
}

# Down the first strip, up the second and so on; an even number of strips
# ends the chain on the spine edge where it began.
proc serpentine {flops strips} {
  set xs [lmap inst $flops { lindex [centre_of $inst] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set width [expr {max(($x1 - $x0) / $strips, 0.001)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    set strip [expr {min(int(($x - $x0) / $width), $strips - 1)}]
    set key [expr {$strip % 2 ? $y : -$y}]
    lappend keyed [list $strip $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A chain must not end on the first stage of a synchronizer, whose capture
# would then depend on an asynchronous input at the scan output.
proc away_from_synchronizers {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {_sync[^ ]*\.stage\[0\]} [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer stages"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

# West and east halves of the clk flops
set keyed [lmap inst $core_flops { list [lindex [centre_of $inst] 0] $inst }]
set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
set half [expr {[llength $sorted] / 2}]

set chains [list \
  scan_in[0]   scan_out[0]   [lrange $sorted 0 [expr {$half - 1}]] 8 \
  scan_in[1]   scan_out[1]   [lrange $sorted $half end]            8 \
  ring_scan_in ring_scan_out $ring_flops                           2]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc net_of_term {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $bterm_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL; the tie cell goes once its net
# has nothing left to drive.
proc drive_port {block bterm_name net} {
  set bterm [$block findBTerm $bterm_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

foreach {scan_in scan_out flops strips} $chains {
  if {[llength $flops] == 0} {
    error "scan_stitch: no flops for the chain from $scan_in"
  }
  set chain [away_from_synchronizers [serpentine $flops $strips]]
  set previous [net_of_term $block $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  drive_port $block $scan_out $previous
  utl::info FLW 902 "scan_stitch: $scan_in to $scan_out through [llength $chain] flops"
}
