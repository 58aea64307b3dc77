# -----------------------------------------------------------------------------
# cts_setup.tcl  Clock wire model for the top level tree
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um),
# and the tree's long runs from the southwest pin would be buffered too deep.
set_wire_rc -clock -layer M5
