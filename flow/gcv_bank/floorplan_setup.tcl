# -----------------------------------------------------------------------------
# floorplan_setup.tcl  Barred cells before the floorplan's repair
# -----------------------------------------------------------------------------

# The floorplan step resizes and swaps threshold flavours before any later
# step bars cells, so the barred list is applied here as well.
set_dont_use $::env(DONT_USE_CELLS)
