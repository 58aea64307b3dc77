# -----------------------------------------------------------------------------
# final.mk  Top level fill, reports and GDS merge
# -----------------------------------------------------------------------------

# The partition's own layout is merged into the top's GDS
export BANK_GDS             ?= $(PROJECT_ROOT)/build/flow/gcv_bank/results/asap7/gcv_bank/base/6_final.gds
export ADDITIONAL_GDS        = $(BANK_GDS)

# M8 and M9 get their resistance before the final report
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_setup.tcl
