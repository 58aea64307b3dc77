# -----------------------------------------------------------------------------
# pins.tcl  Partition pins on the spine edge
# -----------------------------------------------------------------------------

# Every signal pin faces the spine on the north edge. The north-row
# instances are mirrored about the x axis, which turns this edge south.
set_io_pin_constraint -direction input  -region top:*
set_io_pin_constraint -direction output -region top:*

# Clock pin at the middle of the spine edge, where the top's H-tree ends
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set top    [expr {[$die yMax] / double($dbu)}]

place_pin -pin_name clk -layer M5 -location [list $middle $top] \
  -pin_size {0.024 0.192} -force_to_die_boundary
