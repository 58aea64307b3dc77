# -----------------------------------------------------------------------------
# floorplan.tcl  Partition, order buffer and channel placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Two rows of four east of the head, with one channel between neighbours and
# the same margin to the die edge as below the south row. The ring runs east
# along the south row and back west along the north row, so u_bank3 and
# u_bank4 share a column.
set head_width   $::env(HEAD_WIDTH)
set channel      $::env(CHANNEL_WIDTH)
set spine_bottom $::env(SPINE_BOTTOM)
set spine_top    $::env(SPINE_TOP)

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gcv_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of gcv_bank, found [llength $banks]"
}

foreach inst $banks {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {![regexp {u_bank([0-7])$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no bank number"
  }

  if {$index < 4} {
    set column      $index
    set y           [expr {$spine_bottom - $height}]
    set orientation R0
  } else {
    set column      [expr {7 - $index}]
    set y           $spine_top
    set orientation MX
  }
  set margin [expr {$spine_bottom - $height}]
  set x [expr {$head_width + $margin + $column * ($width + $channel)}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # The die is sized for two margins, two partition heights and the spine
  if {$index >= 4 && abs($y + $height + $margin - $die_top) > 0.01} {
    error "[$inst getName] ends at [expr {$y + $height}] um, the die top is $die_top um"
  }
}

# -----------------------------------------------------------------------------
# Order buffer
# -----------------------------------------------------------------------------

# Two facing columns in each half of the head, pins toward the front end and
# merge datapath between them. The spine band stays clear for its wires.
set order_rams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend order_rams [list [$inst getName] $inst]
  }
}
set order_rams [lsort -dictionary -index 0 $order_rams]

set ram_gap     6.0
set west_column [expr {0.15 * $head_width}]
set east_column [expr {0.75 * $head_width}]

set slot 0
foreach entry $order_rams {
  set inst   [lindex $entry 1]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Slots 0 to 3 go south of the spine, 4 to 7 north of it
  set half   [expr {$slot / 4}]
  set column [expr {($slot / 2) % 2}]
  set level  [expr {$slot % 2}]
  if {$half == 0} {
    set centre [expr {$spine_bottom / 2.0}]
  } else {
    set centre [expr {($spine_top + $die_top) / 2.0}]
  }
  set y [expr {$centre - $height - $ram_gap / 2.0 + $level * ($height + $ram_gap)}]

  if {$column == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$east_column - $width}] $y] -orientation R0
  }
  incr slot
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# Hard blockages keep every cell out of the channels between partitions of a
# row, because their rows would get no taps and their cells no room to route.
foreach row {south north} {
  set edges {}
  foreach inst $banks {
    set box [$inst getBBox]
    set below [expr {[$box yMax] <= $spine_bottom * $dbu}]
    if {($row eq "south") == $below} {
      lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] - left_end y_low y_high
    lassign [lindex $edges $i] right_start
    odb::dbBlockage_create $block $left_end $y_low $right_start $y_high
  }
}
