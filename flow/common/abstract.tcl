# -----------------------------------------------------------------------------
# abstract.tcl  Timing view and abstract of a level at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output. The constraints come without set_driving_cell,
# which would otherwise be counted into every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
