# -----------------------------------------------------------------------------
# clock_trunk.tcl  Top level clk trunk, column tree and register tree root
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# A clock buffer at a fixed place, driving a net of its own, or the given
# one. The net takes the buffer's name with a suffix, since a netlist
# reader refuses a cell and a wire of one name.
proc add_clock_buffer {name master x y input_net {output_net ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
  }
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
# Geometry
# -----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

# The tree's root stands at the middle of the eight partition clock pins,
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

# The runs to columns at each distance from the middle take a line of
# their own in the spine, the farthest the highest, the taps the middle
# line, and the trunk a line above them all. Wide runs that overlap in x
# otherwise compete for the same M6 tracks, and one of them was routed
# partly on M4, 25 ps late.
set levels   [llength [lsort -unique [lmap x $pin_x {format %.0f [expr {abs($x - $center_x)}]}]]]
set pitch    $::env(BRANCH_PITCH)
set root_y   [expr {$center_y + $levels * $pitch}]
set trunk_y  [expr {$root_y + $pitch}]

# The trunk runs north from the clock pin through the head to its line in
# the spine, then east along it, with buffers at equal steps.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set north    [expr {$trunk_y - $::env(TRUNK_INSET)}]
set east     [expr {$center_x - $port_x}]

# -----------------------------------------------------------------------------
# Column tree
# -----------------------------------------------------------------------------

# The partition pins stand in columns, a north and a south partition in
# each. Each column has a root buffer of its own at the middle of the
# spine, which drives a run along its line toward the column, and a tap
# buffer at the column, which drives both of its pins. The run to the
# farthest column takes repeaters at equal steps of at most BRANCH_STEP.
# Every column's run takes repeaters at the same places on its own side,
# out past a nearer column and back to its tap, so that each pin is the
# same number of stages from the trunk and the first runs are alike;
# repeaters half way to each column would put the inner partition pins
# about 27 ps ahead of the outer ones. Columns at the same
# distance share a line, the farthest the highest, and the taps stand on
# the middle line.
set column_pins {}
foreach iterm $partition_pins {
  dict lappend column_pins [format %.0f [microns [lindex [$iterm getAvgXY] 1]]] $iterm
}
set column_keys [lsort -real [dict keys $column_pins]]
set distances   [lsort -real -decreasing -unique [lmap key $column_keys {format %.0f [expr {abs($key - $center_x)}]}]]
set farthest [expr {double([lindex $distances 0])}]
set runs 1
foreach distance $distances {
  set runs [expr {max($runs, int(ceil(double($distance) / $::env(BRANCH_STEP))))}]
}

set trunk_nets  [list $clock_net]
set trunk_insts {}
set root_net [odb::dbNet_create $block clk_tree_root_net]
$root_net setSigType CLOCK
lappend trunk_nets $root_net

set column 0
foreach key $column_keys {
  set pins [dict get $column_pins $key]
  set column_x 0.0
  foreach iterm $pins {
    set column_x [expr {$column_x + [microns [lindex [$iterm getAvgXY] 1]]}]
  }
  set column_x [expr {$column_x / [llength $pins]}]
  set line [lsearch -exact $distances [format %.0f [expr {abs($key - $center_x)}]]]
  set line_y [expr {$root_y - $line * $pitch}]

  set name clk_column_$column
  set net [add_clock_buffer ${name}_root $trunk_master $center_x $line_y $root_net]
  lappend trunk_nets $net
  lappend trunk_insts ${name}_root
  set sign [expr {$column_x < $center_x ? -1 : 1}]
  for {set index 1} {$index < $runs} {incr index} {
    set repeater_x [expr {$center_x + $sign * $farthest * $index / double($runs)}]
    set net [add_clock_buffer ${name}_rep$index $trunk_master $repeater_x $line_y $net]
    lappend trunk_nets $net
    lappend trunk_insts ${name}_rep$index
  }
  set net [add_clock_buffer ${name}_tap $trunk_master $column_x $center_y $net]
  lappend trunk_nets $net
  lappend trunk_insts ${name}_tap
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  incr column
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The trunk's buffers stand at equal steps of at most TRUNK_STEP up to
# TRUNK_LAST_STEP short of the root, since the last run carries every
# column's root buffer. The last buffer drives the root net.
set last  $::env(TRUNK_LAST_STEP)
set steps [expr {int(ceil(($north + $east - $last) / $::env(TRUNK_STEP)))}]
set step  [expr {($north + $east - $last) / $steps}]
set trunk_net $clock_net
for {set index 0} {$index <= $steps} {incr index} {
  set distance [expr {$index * $step}]
  if {$distance <= $north} {
    set x $port_x
    set y [expr {$::env(TRUNK_INSET) + $distance}]
  } else {
    set x [expr {$port_x + $distance - $north}]
    set y $trunk_y
  }
  if {$index == $steps} {
    set trunk_net [add_clock_buffer clk_trunk_$index $trunk_master $x $y $trunk_net $root_net]
  } else {
    set trunk_net [add_clock_buffer clk_trunk_$index $trunk_master $x $y $trunk_net]
    lappend trunk_nets $trunk_net
  }
  lappend trunk_insts clk_trunk_$index
  set trunk_points($index) [list $x $y]
}

# -----------------------------------------------------------------------------
# Register tree root
# -----------------------------------------------------------------------------

# The top registers' tree hangs from the trunk buffer nearest to the
# registers' centre, through a root buffer of its own beside that trunk
# buffer. Placed at the registers' centre, the root's input pin and its wire
# loaded a trunk net, whose far end then read 70 ps of slew. The tree
# builder starts the register tree from the root.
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

# The trunk and column tree are routed 0.16 um wide on M6 and M7, the first
# wide width that the layers take, with double spacing. The wire estimates price
# this rule like plain wires. The router's extraction of the routed trunk
# gives the wide wires their width. Sign-off's extraction prices them at
# the minimum width and puts the partition clock pins later, an open item
# of that extraction; the runs are kept short enough that the clock slew
# limit holds on either reading. The rule is kept from here on, so that
# the padding and repair see the trunk as it will be routed.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The steps after this one keep the trunk's cells as they are
set_dont_touch [get_cells $trunk_insts]
