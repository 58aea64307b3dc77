# -----------------------------------------------------------------------------
# write_netlist.tcl  Logic netlist of a saved layout stage
# -----------------------------------------------------------------------------

read_db $::env(DB)

# Taps, fillers and decaps carry only supply pins and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OUT)
