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

# The trunk and column tree to the partitions' clock pins are built by the
# project's own script, on M6 and M7, 0.16 um wide with double spacing.
# Sign-off's extraction reads these wires at the minimum width (about 13.5
# ohm/um), where a run's slew grows with the square of its length: a run of
# 174 um so read puts about 110 ps at its far end, against the
# constraints' 70 ps, so no run is longer than about 111 um. The 523 um
# from the southwest pin to the middle of the spine take five buffers: four
# steps of 111 um and a last run of 80 um, which carries the four columns'
# root buffers. Each column's root buffer drives its run along the spine,
# through one repeater (the outer columns are 219 um from the middle, the
# inner ones 73 um), to the tap buffer that drives the column's north and
# south partition pins: eight buffers from the clock pin to each partition
# pin. BUFx16f is faster than BUFx24 at these loads (20 to 30 fF), with the
# same input capacitance and output slew. The first buffer stands 3 um
# north of the clock pin, and the runs take lines 4 um apart in the spine.
export PARTITION_MASTER       = gcv_bank
export TRUNK_BUFFER           = BUFx16f_ASAP7_75t_SL
export TRUNK_STEP             = 115
export TRUNK_LAST_STEP        = 80
export TRUNK_INSET            = 3
export BRANCH_PITCH           = 4
export BRANCH_STEP            = 110

# The register tree's root buffer stands beside the trunk buffer that it
# hangs from, and is smaller, to keep its load off the trunk
export REGISTER_ROOT_BUFFER   = BUFx12f_ASAP7_75t_SL
export REGISTER_ROOT_OFFSET   = 3

# The tree builder then builds the top registers' tree below the script's
# root buffer, and the ring_clk tree. The leaves keep clusters of 24 sinks
# within 40 um. The ring_clk tree came out with 157 ps of skew and a path
# depth of 5 to 10 buffers, where the register tree had 18 ps, so both trees
# get a skew limit of 40 ps, which the tools' settings give as
# TREE_SKEW_ARGS.
CTS_LEAF_BUFFERS              = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS               = -buf_list "$(CTS_LEAF_BUFFERS)" \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -tree_buf BUFx16f_ASAP7_75t_L \
                                -distance_between_buffers 100 \
                                -sink_clustering_size 24 \
                                -sink_clustering_max_diameter 40 \
                                $(TREE_SKEW_ARGS) \
                                -clk_nets "clk_registers_net ring_clk"

# Each SRAM's pair of clock pins gets a leaf buffer of its own
export SRAM_CLOCK_PINS        = rclk wclk
export SRAM_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_L

# The register tree's root is padded until the top registers are clocked
# with the partitions' registers, whose arrival behind their clock pin is
# read from the routed partition's slow view session. Clock wires are
# priced at the plain figures of M6 and M7, which the register tree is built
# with. The trunk and H-tree are built 0.16 um wide, so the partition pins
# are timed for the padding with the wide wire's resistance and capacitance
# per micron. Those are the means over the trunk and H-tree
# nets of the signed-off top in the router's extraction (3.6 to 5.0 ohm/um
# and 0.20 to 0.28 fF/um, vias and pin stubs included); the layers' sheet
# figures give 2.4 ohm/um at that width. The pad is a strong buffer, so
# that one step stays small.
export PARTITION_INSERTION_FILE = $(BANK_VIEW_DIR)/gcv_bank_insertion.txt
export TRUNK_WIRE_LAYERS      = M6 M7
export TRUNK_WIRE_RES         = 3.9e-3
export TRUNK_WIRE_CAP         = 0.24
export PAD_BUFFER             = BUFx16f_ASAP7_75t_L
export PAD_LIMIT              = 16

# Setup is repaired to 20 ps at the tree. With the trunk built by the script
# the routed top came out up to 26 ps below the tree's estimate, on the
# merge's own paths.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10
