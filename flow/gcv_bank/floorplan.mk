# -----------------------------------------------------------------------------
# floorplan.mk  Floorplan, macros, taps, grid and scan swap
# -----------------------------------------------------------------------------

# Outline of one partition slot beside the spine, sized from the synthesis
# area for 63% utilization after the scan swap (Leyburn-GCV partition
# budgets, section 1). The core is inset by four rows on every side.
export DIE_AREA            = 0 0 140 132
export CORE_AREA           = 1.08 1.08 138.92 130.92

export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(BANK_FLOW)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl

# Keep-out around each SRAM: no rows within 1.5 um of its sides, which
# leaves the router room at the pins
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
