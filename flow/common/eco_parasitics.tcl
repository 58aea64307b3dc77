# -----------------------------------------------------------------------------
# eco_parasitics.tcl  Sign-off parasitics of a routed layout
# -----------------------------------------------------------------------------

# The layout comes as DEF, because this session can't read the router's
# database.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Via resistance comes from the platform's RC settings, which need the units
# of a library.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(SET_RC_TCL)

# One rule set serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
