# -----------------------------------------------------------------------------
# write_sdc.tcl  Constraints of a routed level as read
# -----------------------------------------------------------------------------

# The committed constraints take their port references from the built
# tree's mean arrival. Read once on the routed layout, they are written
# back with those reference pins spelled out, so that the file stands
# without the procedures that chose them.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Parasitics first, so that the mean arrival is that of the routed tree
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
