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
# current through the M7 straps, whose pitch and the M9 pitch were set
# against the top's share of the drop (2%) with bump sources at 50 um. M8
# carries no signals, so its straps repeat at the M7 pitch, which halves the
# runs along M7.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 4.0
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

# Each macro's own M5 straps carry its 9 mW from the M4 pins up to the top's
# M6 straps. Six pairs leave 0.65 um free at both side edges, since the
# signal pins lie on one of them and the orientation decides which. The
# straps keep the top's 0.12 um width: on wider ones the vias fill the pin
# height on M4, 96 nm, which the deck's M4.W.3 rule refuses.
# The halo is 1.5 um high, inside the 2 um of cut rows, so that the rails
# beside a macro keep their vias to the top's M5 straps, which stop at it.
define_pdn_grid -name order_ram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 1.5 2.0 1.5}
add_pdn_stripe -grid order_ram -layer M5 -width 0.12  -spacing 0.51  -pitch 1.26 -offset 0.715 \
  -number_of_straps 6

add_pdn_connect -grid order_ram -layers {M4 M5}
add_pdn_connect -grid order_ram -layers {M5 M6}
