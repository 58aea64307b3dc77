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

# The trunk and H-tree to the partitions' clock pins are built by the
# project's own script, on M6 and M7, 0.16 um wide with double spacing. The
# 760 um from the southwest pin to each partition pin take six buffers,
# three on the trunk at equal steps of about 170 um and one on each level of
# the H-tree. With SLVT buffers the routed top reaches the partition pins at
# 268 to 275 ps, which leaves room for the kit update's capacitance. The
# root buffer stands 3 um north of the clock pin, and the levels of the
# H-tree run on lines 4 um apart in the spine.
export PARTITION_MASTER       = gcv_bank
export TRUNK_BUFFER           = BUFx24_ASAP7_75t_SL
export TRUNK_STEP             = 180
export TRUNK_INSET            = 3
export BRANCH_PITCH           = 4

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
# with the partitions' registers. The partition's registers lie 186 to 215 ps
# behind its clock pin in flat timing at the slow corner. The tree stage's
# estimate prices the 0.16 um trunk and H-tree wires at the default width's
# resistance, and so puts the partition pins about 70 ps later than the
# router's extraction of the routed trunk does. Entered as 155 ps, the
# partition's insertion left the register tree unpadded and its routed
# registers about 15 ps ahead of the partitions' in flat timing, where the
# map read port's paths then missed setup by 2.9 ps. Entered as 170 ps, it
# takes one pad. The pad is a strong buffer, so that the one step stays
# near the 15 ps wanted: a BUFx16f added 20.5 ps by the estimate, where a
# BUFx4 added 37.
export PARTITION_CLOCK_INSERTION = 170
export PAD_BUFFER             = BUFx16f_ASAP7_75t_L
export PAD_LIMIT              = 16

# Setup is repaired to 20 ps at the tree. With the trunk built by the script
# the routed top came out up to 26 ps below the tree's estimate, on the
# merge's own paths.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10
