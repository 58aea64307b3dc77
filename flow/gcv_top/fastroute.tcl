# -----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and their reserves
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A quarter of every layer is held back for detailed routing, except on M2,
# M4 and M6, which carry the crossbar wires along the spine. At the spine's
# west end those three overflowed by 560 tracks with the quarter held back,
# and by 37 with 15% held back. M7 holds back as little, because it carries
# 5% of the demand, and the map and fill wires that cross the spine's north
# edge beside u_bank7 overflowed M3 and M5 there by one to four tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
