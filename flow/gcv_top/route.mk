# -----------------------------------------------------------------------------
# route.mk  Top level global and detailed routing
# -----------------------------------------------------------------------------

# M8 and M9 carry power only
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

# Layer reserves of the global router, read with the floorplan
export FASTROUTE_TCL        = $(TOP_FLOW)/fastroute.tcl

# The repair after global routing buffers every net over or into a partition
# against crosstalk, which no limit of this block asks for. That took 14,000
# buffers and left a global route overflow of 29,000, so it is skipped and
# timing is repaired after the clock tree alone.
export SKIP_INCREMENTAL_REPAIR = 1
