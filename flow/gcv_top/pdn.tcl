# -----------------------------------------------------------------------------
# pdn.tcl  Top level power grid, M1 to M9
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Head and spine straps. The M6 offset keeps every strap clear of the
# partitions' south and north edges, where a cut strap leaves a sliver that
# takes no via.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.000

# Straps over the whole die, partitions included. The partitions draw their
# current through the M7 straps, whose pitch and the M8 and M9 pitch were set
# against the top's share of the drop (2%) with bump sources at 50 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays on V6 and V8 stand closer than the cut spacing rules
# allow, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Each partition brings its own M6 supply pins, joined to the M7 straps above.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells gcv_bank
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# -----------------------------------------------------------------------------
# Order buffer
# -----------------------------------------------------------------------------

define_pdn_grid -name order_ram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid order_ram -layers {M4 M5}
