# -----------------------------------------------------------------------------
# config.mk  Layout settings of the map bank partition
# -----------------------------------------------------------------------------

PROJECT_ROOT           := $(realpath $(dir $(DESIGN_CONFIG))/../..)
BANK_FLOW              := $(PROJECT_ROOT)/flow/gcv_bank
COMMON_FLOW            := $(PROJECT_ROOT)/flow/common

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME      = gcv_bank
export DESIGN_NICKNAME  = gcv_bank
export PLATFORM         = asap7

# The netlist is placed in the results folder by the project's Makefile
export VERILOG_FILES    = $(WORK_HOME)/results/asap7/gcv_bank/base/1_2_yosys.v
export SDC_FILE         = $(PROJECT_ROOT)/constraints/gcv_bank_func.sdc

# The constraints are read again after the clock tree, under this name
export BANK_SDC         = $(PROJECT_ROOT)/constraints/gcv_bank_func.sdc

# Leave scan_en free in the constraints, so that the shift paths get hold
# repair like the functional ones
export SCAN_FREE        = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT first, so flops, taps and clock buffers are LVT
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

include $(BANK_FLOW)/floorplan.mk
include $(BANK_FLOW)/place.mk
include $(BANK_FLOW)/cts.mk
include $(BANK_FLOW)/route.mk
include $(BANK_FLOW)/final.mk
