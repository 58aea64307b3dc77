# -----------------------------------------------------------------------------
# place.mk  Placement, scan stitch and pins
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(BANK_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(BANK_FLOW)/pins.tcl

# Signal pins face the spine on the north edge, on the two vertical layers
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5 M3

export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
