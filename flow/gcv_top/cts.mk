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

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 40

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
