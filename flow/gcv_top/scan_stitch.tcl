# -----------------------------------------------------------------------------
# scan_stitch.tcl  Top level scan segments ahead of the partition chains
# -----------------------------------------------------------------------------

# Each of the sixteen core chains runs from scan_in[2b+c] through a segment of
# top clk flops into u_bank<b>/scan_in[c], and leaves the partition on
# scan_out[2b+c] as the RTL connects it. The ring_clk flops of the head form
# the segment ahead of u_bank0/ring_scan_in, and the partitions carry the
# ring chain on to ring_scan_out. SDFH has only QN, so every stage inverts.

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
# when that brings its last flop nearer to the partition pin it feeds.
proc stitch_order {flops strips target} {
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

  lassign $target tx ty
  lassign [stitch_centre [lindex $chain 0]] fx fy
  lassign [stitch_centre [lindex $chain end]] lx ly
  if {abs($fx - $tx) + abs($fy - $ty) < abs($lx - $tx) + abs($ly - $ty)} {
    set chain [lreverse $chain]
  }
  return $chain
}

# -----------------------------------------------------------------------------
# Segments
# -----------------------------------------------------------------------------

# Partition scan inputs, west to east, each with its top level ports
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gcv_bank"} {
    continue
  }
  if {![regexp {u_bank([0-7])$} [$inst getName] -> bank]} {
    error "scan_stitch: partition [$inst getName] has no bank number"
  }
  foreach core {0 1} {
    set iterm [$inst findITerm "scan_in\[$core\]"]
    set chain [expr {2 * $bank + $core}]
    lassign [stitch_pin_centre $iterm] x y
    lappend targets [list $x $y $iterm "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  if {$bank == 0} {
    set ring_target [$inst findITerm ring_scan_in]
  }
}
if {[llength $targets] != 16} {
  error "scan_stitch: found [llength $targets] partition scan inputs, expected 16"
}
set targets [lsort -real -index 0 $targets]

# The clk flops are cut by x into sixteen equal segments, and the westmost
# segment feeds the westmost partition input.
set keyed  [lmap inst $core_flops { list [lindex [stitch_centre $inst] 0] $inst }]
set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
set count  [llength $sorted]

set segments {}
for {set index 0} {$index < 16} {incr index} {
  set first [expr {$index * $count / 16}]
  set last  [expr {($index + 1) * $count / 16 - 1}]
  lassign [lindex $targets $index] x y iterm scan_in scan_out
  set chain [stitch_order [lrange $sorted $first $last] 4 [list $x $y]]
  lappend segments $scan_in $iterm $chain
}

lassign [stitch_pin_centre $ring_target] x y
lappend segments ring_scan_in $ring_target [stitch_order $ring_flops 2 [list $x $y]]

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

# The port's net reaches the partition pin directly in the netlist. The pin
# is moved to the end of the segment and the port's net to its first flop.
foreach {port_name target flops} $segments {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set previous [$bterm getNet]
  if {$previous eq "NULL" || [$target getNet] ne $previous} {
    error "scan_stitch: $port_name does not reach [[$target getInst] getName]/[[$target getMTerm] getName]"
  }
  if {[llength $flops] == 0} {
    error "scan_stitch: no flops for the segment from $port_name"
  }
  $target disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [stitch_output_net $block $inst]
  }
  $target connect $previous
  utl::info FLW 903 "scan_stitch: $port_name through [llength $flops] top flops into [[$target getInst] getName]/[[$target getMTerm] getName]"
}
