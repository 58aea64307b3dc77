# -----------------------------------------------------------------------------
# scan_stitch.tcl  Top level scan segments behind the partition chains
# -----------------------------------------------------------------------------

# Each of the sixteen core chains enters u_bank<b>/scan_in[c] from
# scan_in[2b+c] as the RTL connects it, leaves the partition on
# u_bank<b>/scan_out[c], and runs through a segment of top clk flops to
# scan_out[2b+c]. The ring chain runs from ring_scan_in through the eight
# partitions in ring order, as the RTL connects them, and through the ring_clk
# flops of the head to ring_scan_out. Every partition pin thus keeps the RTL's
# net, and only the scan output ports are rewired. SDFH has only QN, so every
# stage inverts.

# The flow sources this file inside a procedure, so the procedures below
# share the database unit through a global.
set block [ord::get_db_block]
set ::stitch_dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# Follow the clock net back through clock gates and buffers to a port
proc stitch_clock_port {net} {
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
  set port [stitch_clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan_stitch: [$inst getName] is clocked by no known port" }
  }
}

# -----------------------------------------------------------------------------
# Cell and pin locations
# -----------------------------------------------------------------------------

proc stitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::stitch_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::stitch_dbu}]
}

proc stitch_pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::stitch_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::stitch_dbu}]
}

# Strips across x, walked alternately down and up. The walk is reversed
# when that brings its first flop nearer to the partition pin that feeds it.
proc stitch_order {flops strips source} {
  set xs [lmap inst $flops { lindex [stitch_centre $inst] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set width [expr {max(($x1 - $x0) / $strips, 0.001)}]
  set keyed {}
  foreach inst $flops {
    lassign [stitch_centre $inst] x y
    set strip [expr {min(int(($x - $x0) / $width), $strips - 1)}]
    set key [expr {$strip % 2 ? $y : -$y}]
    lappend keyed [list $strip $key $inst]
  }
  set chain [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  lassign $source tx ty
  lassign [stitch_centre [lindex $chain 0]] fx fy
  lassign [stitch_centre [lindex $chain end]] lx ly
  if {abs($lx - $tx) + abs($ly - $ty) < abs($fx - $tx) + abs($fy - $ty)} {
    set chain [lreverse $chain]
  }
  return $chain
}

# -----------------------------------------------------------------------------
# Segments
# -----------------------------------------------------------------------------

# Partition scan outputs, west to east, each with its top level port
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcv_bank"} {
    continue
  }
  if {![regexp {u_bank([0-7])$} [$inst getName] -> bank]} {
    error "scan_stitch: partition [$inst getName] has no bank number"
  }
  foreach core {0 1} {
    set iterm [$inst findITerm "scan_out\[$core\]"]
    set chain [expr {2 * $bank + $core}]
    lassign [stitch_pin_centre $iterm] x y
    lappend sources [list $x $y $iterm "scan_out\[$chain\]"]
  }
  if {$bank == 7} {
    set ring_source [$inst findITerm ring_scan_out]
  }
}
if {[llength $sources] != 16} {
  error "scan_stitch: found [llength $sources] partition scan outputs, expected 16"
}
set sources [lsort -real -index 0 $sources]

# The clk flops are cut by x into sixteen equal segments, and the westmost
# segment follows the westmost partition output.
set keyed  [lmap inst $core_flops { list [lindex [stitch_centre $inst] 0] $inst }]
set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
set count  [llength $sorted]

set segments {}
for {set index 0} {$index < 16} {incr index} {
  set first [expr {$index * $count / 16}]
  set last  [expr {($index + 1) * $count / 16 - 1}]
  lassign [lindex $sources $index] x y iterm scan_out
  set chain [stitch_order [lrange $sorted $first $last] 4 [list $x $y]]
  lappend segments $scan_out $iterm $chain
}

lassign [stitch_pin_centre $ring_source] x y
lappend segments ring_scan_out $ring_source [stitch_order $ring_flops 2 [list $x $y]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc stitch_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The partition pin's net reaches the output port directly in the netlist.
# That net keeps the port, and takes the last flop's output with all of its
# loads; the partition pin gets a net of its own to the first flop.
foreach {port_name source flops} $segments {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$source getNet] ne $port_net} {
    error "scan_stitch: [[$source getInst] getName]/[[$source getMTerm] getName] does not reach $port_name"
  }
  if {[llength [$port_net getITerms]] > 1} {
    error "scan_stitch: $port_name has loads besides the partition pin"
  }
  if {[llength $flops] == 0} {
    error "scan_stitch: no flops for the segment to $port_name"
  }
  set partition [[$source getInst] getName]
  set pin [[$source getMTerm] getName]
  $source disconnect
  set previous [odb::dbNet_create $block "${partition}_[string map {[ _ ] {}} $pin]_scan"]
  $source connect $previous
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [stitch_output_net $block $inst]
  }

  # The last flop's net is merged into the port's net
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  if {[llength [$previous getBTerms]] > 0} {
    error "scan_stitch: the last flop ahead of $port_name drives a port already"
  }
  odb::dbNet_destroy $previous
  utl::info FLW 903 "scan_stitch: $partition/$pin through [llength $flops] top flops to $port_name"
}
