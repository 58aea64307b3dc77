# -----------------------------------------------------------------------------
# cts_setup.tcl  Clock wire model and the top level trees
# -----------------------------------------------------------------------------

# The trunk from the southwest pin runs on M6 and M7, and the tree builder
# prices its buffering by those layers. The platform's clock wire estimate
# (51 ohm/um) is far above M7 (13 ohm/um), and the long runs would be
# buffered too deep. Leaf nets keep the signal layers.
set_wire_rc -clock -layer M7
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_TRUNK_LAYERS)

source [file join [file dirname [info script]] clock_trunk.tcl]
