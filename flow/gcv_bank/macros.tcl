# -----------------------------------------------------------------------------
# macros.tcl  Map SRAMs in two facing pairs on the far edge
# -----------------------------------------------------------------------------

# The spine lies on the north edge, so the SRAMs stand on the south edge of
# the core. Each pair faces its pins (west edge in R0) into a channel that
# holds the read datapath between them: the west SRAM of a pair is mirrored.

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set dbu      [$block getDbUnitsPerMicron]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four map SRAMs, found [llength $srams]"
}

# Channel between the two SRAMs of a pair. It must stay narrower than the
# gap between the pairs, so that each SRAM's nearest neighbour is the one
# its pins face.
set channel  22.0
set width    16.72

set positions [list \
  [list $core_x0                                    MY] \
  [list [expr {$core_x0 + $width + $channel}]       R0] \
  [list [expr {$core_x1 - 2 * $width - $channel}]   MY] \
  [list [expr {$core_x1 - $width}]                  R0]]

foreach name $srams position $positions {
  lassign $position x orientation
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
