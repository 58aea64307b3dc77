# -----------------------------------------------------------------------------
# pin_order.tcl  Pin order of a routed level
# -----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDefUnits]

# Edge of a pin: the die edge nearest to its centre
proc nearest_edge {x y die} {
  set gaps [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge ""
  set best ""
  foreach {name gap} $gaps {
    if {$best eq "" || $gap < $best} {
      set edge $name
      set best $gap
    }
  }
  return $edge
}

set rows {}
# Signal pins only: the supplies are straps over the whole level
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [nearest_edge $x $y $die]
  # Order along the edge: west to east, or south to north
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                  [[$box getTechLayer] getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
if {[llength $rows] == 0} {
  error "pin_order: no placed pin in [$block getName]"
}

set out [open $::env(OUT) w]
puts $out "edge,index,pin,direction,layer,x_um,y_um"
foreach edge {west north east south} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer $x $y]
    incr index
  }
}
close $out
puts "pin_order: [llength $rows] signal pins of [$block getName] written to $::env(OUT)"
