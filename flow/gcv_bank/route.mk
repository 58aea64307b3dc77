# -----------------------------------------------------------------------------
# route.mk  Global and detailed routing
# -----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
