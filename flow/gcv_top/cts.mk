# -----------------------------------------------------------------------------
# cts.mk  Top level clock tree and the repair after it
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree is built, under this name, and
# timing is repaired after that.
export TOP_SDC_FILE           = $(PROJECT_ROOT)/constraints/gcv_top_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl

# The partitions' clock pins lie up to 745 um from the southwest clock pin,
# and the stock tree reached them at 438 to 476 ps in 13 levels. Wide root
# and trunk buffers 100 um apart on M6 and M7 take the long runs in fewer
# stages. Wider spacing, a non-default rule on every level and a skew bound
# each gave later arrivals. The leaves keep clusters of 24 sinks within
# 40 um.
CTS_LEAF_BUFFERS              = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS               = -buf_list "$(CTS_LEAF_BUFFERS)" \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -tree_buf BUFx16f_ASAP7_75t_L \
                                -distance_between_buffers 100 \
                                -sink_clustering_size 24 \
                                -sink_clustering_max_diameter 40

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
