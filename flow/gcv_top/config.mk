# -----------------------------------------------------------------------------
# config.mk  Layout settings of the scanner top level
# -----------------------------------------------------------------------------

PROJECT_ROOT           := $(realpath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW               := $(PROJECT_ROOT)/flow/gcv_top

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME      = gcv_top
export DESIGN_NICKNAME  = gcv_top
export PLATFORM         = asap7

# The netlist is placed in the results folder by the project's Makefile
export VERILOG_FILES    = $(WORK_HOME)/results/asap7/gcv_top/base/1_2_yosys.v
export SDC_FILE         = $(PROJECT_ROOT)/constraints/gcv_top_func.sdc

# Leave scan_en and test_mode free, so that shift paths get hold repair too
export SCAN_FREE        = 1

# Partition views, written from the placed or routed gcv_bank
export BANK_VIEW_DIR   ?= $(PROJECT_ROOT)/build/flow/gcv_bank/results/asap7/gcv_bank/base

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_VIEW_DIR)/gcv_bank.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEW_DIR)/gcv_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEW_DIR)/gcv_bank_fast.lib
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The head takes the west 60 um. The partitions (140 x 132 um) stand in two
# rows around the 60 um spine (y 134 to 194), 2 um from the die edge, which
# gives a die of 642 x 328 um. The core ends on the first row beyond the
# partitions' south and north edges, which keeps the straps clear of the
# pins on those die edges.
export DIE_AREA            = 0 0 642 328
export CORE_AREA           = 0 1.89 642 326.16
export HEAD_WIDTH          = 60
export SPINE_BOTTOM        = 134
export SPINE_TOP           = 194
export CHANNEL_WIDTH       = 6
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl

# A row halo of 3 um removes the rows of the 6 um channels altogether
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Barred cells apply from the floorplan's own repair on, and scan flops
# replace the plain ones before placement
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Port register bands and the density limits at the spine's west end hold
# through global placement. The limits are lifted before legalization.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/place_release.tcl

export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# At the default two tracks the pin placer packed the map pins into the
# east 30 um of the head's north edge, and the vertical layers overflowed
# below them. Three tracks spread the 333 map pins over about 48 um.
export PLACE_PINS_ARGS               = -min_distance 3 -min_distance_in_tracks

export PLACE_DENSITY                 = 0.60

# Each tap is held in a band of the spine along its partition, the
# broadcast repeater in a box at the middle of the broadcast's run, and the
# front end's launch registers in a band at the head's east edge. A tap
# takes about 250 um2 of cells, a seventh of its band.
export TAP_BAND_DEPTH                = 12
export REPEATER_BOX_WIDTH            = 40
export REPEATER_BOX_HEIGHT           = 20
export LAUNCH_BAND_DEPTH             = 12

# Timing-driven placement keeps no buffers of its own. Kept, they pile up
# as chains of rebuffers on the north and west port paths, a new set in
# each of its rounds.
export GPL_TIMING_DRIVEN             = 1
export GPL_KEEP_OVERFLOW             = 0

# Chains are stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
