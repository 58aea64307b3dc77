# -----------------------------------------------------------------------------
# cts_setup.tcl  Clock wire model for the tree builder
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5, which
# carries the tree's trunks (19 ohm/um), and builds needlessly deep trees.
set_wire_rc -clock -layer M5
