# -----------------------------------------------------------------------------
# save_image.tcl  Picture of a level's DEF
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Placement view, supply straps hidden
gui::fit
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Routed view: signal and clock wires over the cells
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# A whole-die picture at the default resolution is too large to write, so
# the area and width are given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(IMAGE_FILE)
