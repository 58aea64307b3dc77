# -----------------------------------------------------------------------------
# route.mk  Top level global and detailed routing
# -----------------------------------------------------------------------------

# M8 and M9 carry power only
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# Clock nets that reach no register or partition pin form the trunk. The
# clock tree step reads the ranges under names of its own, because the flow
# clears the routing variables ahead of that step.
export MIN_CLK_ROUTING_LAYER   = M6
export TOP_SIGNAL_LAYERS       = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_TRUNK_LAYERS        = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Layer reserves of the global router, read with the floorplan
export FASTROUTE_TCL           = $(TOP_FLOW)/fastroute.tcl

# The repair after global routing buffers every net over or into a partition
# against crosstalk, which no limit of this block asks for. That took 14,000
# buffers and left a global route overflow of 29,000, so it is skipped and
# timing is repaired after the clock tree alone.
export SKIP_INCREMENTAL_REPAIR = 1
