# -----------------------------------------------------------------------------
# floorplan_setup.tcl  Barred cells before the floorplan's repair
# -----------------------------------------------------------------------------

# The floorplan step resizes and swaps threshold flavours before any later
# step bars cells. Without the list here it left 6,685 xp33 and xp67 cells,
# which the kit update bans.
set_dont_use $::env(DONT_USE_CELLS)
