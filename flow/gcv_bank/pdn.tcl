# -----------------------------------------------------------------------------
# pdn.tcl  Partition power grid, straps up to M6
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top's M7 straps
# reach from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at twice the stock density, since the partition's share of the
# static drop is only 1%
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAMs carry their supply on M4 rails; the core's M5 straps cross them
# and drop onto those rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}
