# -----------------------------------------------------------------------------
# pins.tcl  Top level pins by interface and edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Pins on the north and south edges stay within the head, because the
# partitions leave only a 2 um strip to the die edge east of it.
set head_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gcv_bank"} {
    set head_right [expr {min($head_right, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set head_right [expr {$head_right - 2.0}]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The clock generator sits beyond the southwest corner.
place_pin -pin_name clk -layer M5 -location {1.02 0.15} -pin_size {0.024 0.3}

# -----------------------------------------------------------------------------
# West edge: summary in, relocation out
# -----------------------------------------------------------------------------

set_io_pin_constraint -region left:2-[expr {$die_top - 2}] \
  -pin_names [ports_named {s_sum_* m_rel_*}]

# -----------------------------------------------------------------------------
# North edge: map read master
# -----------------------------------------------------------------------------

set_io_pin_constraint -region top:2-$head_right -pin_names [ports_named {m_map_*}]

# -----------------------------------------------------------------------------
# South edge: resets, test, notices and ring
# -----------------------------------------------------------------------------

set_io_pin_constraint -region bottom:3-12 \
  -pin_names [ports_named {rst_n scan_* test_mode}]
set_io_pin_constraint -region bottom:12-30 -pin_names [ports_named {s_upd_*}]
set_io_pin_constraint -region bottom:30-$head_right \
  -pin_names [ports_named {ring_clk ring_rst_n ring_in_* ring_out_* ring_scan_*}]
