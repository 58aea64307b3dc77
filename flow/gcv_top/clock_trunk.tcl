# -----------------------------------------------------------------------------
# clock_trunk.tcl  Top level clk trunk, H-tree and register tree root
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# A clock buffer at a fixed place, driving a net of its own. The net takes
# the buffer's name with a suffix, since a netlist reader refuses a cell and
# a wire of one name.
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set partition_pins {}
set sram_pins      {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
if {[llength $partition_pins] != 8} {
  utl::error FLW 801 "Found [llength $partition_pins] partition clock pins on clk, expected 8."
}

# The tree builder would put the SRAMs on the partitions' macro tree, so they
# are taken off clk here and hung on the register tree once it is built.
foreach iterm $sram_pins {
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

# The H-tree's root stands at the middle of the eight partition clock pins,
# which is the middle of the spine.
set pin_x {}
set pin_y {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [microns $x]
  lappend pin_y [microns $y]
}
set center_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0}]
set center_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]

# Every level of the H-tree runs along a line of its own in the spine, the
# root's highest and the last level's on the middle line, and the trunk
# along a line above them all. Wide runs that overlap in x otherwise compete
# for the same M6 tracks, and one of them was routed partly on M4, 25 ps
# late.
set columns  [llength [lsort -unique [lmap x $pin_x {format %.0f $x}]]]
set levels   [expr {int(round(log($columns) / log(2)))}]
set pitch    $::env(BRANCH_PITCH)
set root_y   [expr {$center_y + $levels * $pitch}]
set trunk_y  [expr {$root_y + $pitch}]

# The trunk runs north from the clock pin through the head to its line in
# the spine, then east along it, with buffers at equal steps.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set north    [expr {$trunk_y - $::env(TRUNK_INSET)}]
set east     [expr {$center_x - $port_x}]
set steps    [expr {int(ceil(($north + $east) / $::env(TRUNK_STEP)))}]
set step     [expr {($north + $east) / $steps}]

set trunk_net   $clock_net
set trunk_nets  [list $clock_net]
set trunk_insts {}
for {set index 0} {$index < $steps} {incr index} {
  set distance [expr {$index * $step}]
  if {$distance <= $north} {
    set x $port_x
    set y [expr {$::env(TRUNK_INSET) + $distance}]
  } else {
    set x [expr {$port_x + $distance - $north}]
    set y $trunk_y
  }
  set trunk_net [add_clock_buffer clk_trunk_$index $trunk_master $x $y $trunk_net]
  lappend trunk_nets  $trunk_net
  lappend trunk_insts clk_trunk_$index
  set trunk_points($index) [list $x $y]
}

# -----------------------------------------------------------------------------
# H-tree
# -----------------------------------------------------------------------------

# Each node splits its pins at the middle x into two halves, and drives the
# node at the middle of each half, one line lower, through a buffer of its
# own. A single root buffer for both halves saw a slew of 68 ps at their
# nodes. A node whose pins share one x (a north and a south partition)
# drives them through one tap buffer.
proc build_branch {name pins x y pitch input_net master} {
  set xs {}
  foreach iterm $pins {
    lappend xs [microns [lindex [$iterm getAvgXY] 1]]
  }
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$high - $low < 1.0} {
    set output_net [add_clock_buffer ${name}_tap $master $x $y $input_net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output_net
    }
    return [list $output_net]
  }

  set middle [expr {($low + $high) / 2.0}]
  set west {}
  set east {}
  foreach iterm $pins x_pin $xs {
    if {$x_pin < $middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }

  set nets {}
  foreach side {west east} half [list $west $east] {
    set half_xs {}
    foreach iterm $half {
      lappend half_xs [microns [lindex [$iterm getAvgXY] 1]]
    }
    set half_x [expr {([tcl::mathfunc::min {*}$half_xs] + [tcl::mathfunc::max {*}$half_xs]) / 2.0}]
    set half_y [expr {$y - $pitch}]
    set output_net [add_clock_buffer ${name}_$side $master $x $y $input_net]
    lappend nets $output_net
    lappend nets {*}[build_branch ${name}_$side $half $half_x $half_y $pitch $output_net $master]
  }
  return $nets
}

foreach net [build_branch clk_htree $partition_pins $center_x $root_y $pitch $trunk_net $trunk_master] {
  lappend trunk_nets  $net
  lappend trunk_insts [[[$net getFirstOutput] getInst] getName]
}

# -----------------------------------------------------------------------------
# Register tree root
# -----------------------------------------------------------------------------

# The top registers' tree hangs from the trunk buffer nearest to the
# registers' centre, through a root buffer of its own beside that trunk
# buffer. Placed at the registers' centre, the root's input pin and its wire
# loaded the trunk net that feeds the H-tree, whose far end then read 70 ps
# of slew. The tree builder starts the register tree from the root.
set sum_x 0.0
set sum_y 0.0
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_0"} {
    continue
  }
  lappend register_pins $iterm
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + [microns $x]}]
  set sum_y [expr {$sum_y + [microns $y]}]
}
set register_x [expr {$sum_x / [llength $register_pins]}]
set register_y [expr {$sum_y / [llength $register_pins]}]

set nearest 0
set nearest_distance 1e9
foreach index [array names trunk_points] {
  lassign $trunk_points($index) x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$distance < $nearest_distance} {
    set nearest $index
    set nearest_distance $distance
  }
}
set tap_net [[[$block findInst clk_trunk_$nearest] findITerm Y] getNet]

lassign $trunk_points($nearest) root_x root_y
set root_master [[ord::get_db] findMaster $::env(REGISTER_ROOT_BUFFER)]
set register_net [add_clock_buffer clk_registers $root_master [expr {$root_x + $::env(REGISTER_ROOT_OFFSET)}] \
                    $root_y $tap_net]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $register_net
}

# -----------------------------------------------------------------------------
# Routing rule
# -----------------------------------------------------------------------------

# The trunk and H-tree are routed 0.16 um wide on M6 and M7, the first wide
# width that the layers take, with double spacing. The wire estimates price
# this rule like plain wires. The router's extraction of the routed trunk
# gives the wide wires their width. Sign-off's extraction prices them at
# the minimum width and puts the partition clock pins about 56 ps later,
# an open item of that extraction. The rule is kept from here on, so that
# the padding and repair see the trunk as it will be routed.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The steps after this one keep the trunk's cells as they are
set_dont_touch [get_cells $trunk_insts]
