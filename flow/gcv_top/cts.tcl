# -----------------------------------------------------------------------------
# cts.tcl  SRAM clocks, register tree padding, then timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Top registers, without the partitions and SRAMs
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# The SRAMs' clock pins were left off clk for the tree builder. Two of them
# load a leaf of 24 registers by half again, so each SRAM gets a leaf buffer
# of its own, driven by the parent of the nearest register's leaf.
set sram_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(PARTITION_MASTER)} {
    continue
  }
  set clock_pins {}
  foreach name $::env(SRAM_CLOCK_PINS) {
    lappend clock_pins [$inst findITerm $name]
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found sram_x sram_y

  set nearest_distance 1e12
  foreach pin $register_pins {
    lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set parent_net [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]

  set load_pins {}
  foreach iterm $clock_pins {
    $iterm connect $parent_net
    lappend load_pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $load_pins \
    -location [list [expr {$sram_x / 1000.0}] [expr {$sram_y / 1000.0}]] \
    -buffer_name clk_sram_$sram_index -net_name clk_sram_${sram_index}_net
  incr sram_index
}

# -----------------------------------------------------------------------------
# Register tree padding
# -----------------------------------------------------------------------------

# The partitions' registers are clocked at their pin's arrival plus the
# partition's own insertion. Buffers go in at the register tree's root until
# the middle of the top registers' arrivals reaches the middle of theirs.
proc middle_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_pins [get_pins [$inst getName]/clk]
  }
}

set channel [open $::env(PARTITION_INSERTION_FILE)]
set insertion_line [gets $channel]
close $channel
if {![regexp {min ([-0-9.]+) max ([-0-9.]+)} $insertion_line -> insertion_min insertion_max]} {
  error "cts: no insertion in $::env(PARTITION_INSERTION_FILE): $insertion_line"
}
set partition_insertion [expr {($insertion_min + $insertion_max) / 2.0}]

# The trunk and H-tree at their built width, for the partition pins and for
# the register tree's root pin. The placement estimate prices clock wires by
# the clock layers' own figures, so those are set to the wide wire's.
set_propagated_clock [all_clocks]
set root_pin [get_pins clk_registers/A]
foreach layer $::env(TRUNK_WIRE_LAYERS) {
  set_layer_rc -layer $layer -resistance $::env(TRUNK_WIRE_RES) -capacitance $::env(TRUNK_WIRE_CAP)
}
estimate_parasitics -placement
set pin_arrival [middle_arrival $partition_pins]
set target      [expr {$pin_arrival + $partition_insertion}]
set root_wide   [get_property $root_pin arrival_max_rise]

# The register tree at the plain width. Its arrivals are moved by the
# trunk's difference up to the root pin.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set root_offset [expr {[get_property $root_pin arrival_max_rise] - $root_wide}]
set arrival     [expr {[middle_arrival $register_pins] - $root_offset}]
set pads        {}
utl::info FLW 803 [format "Partition pins %.1f, partition insertion %.1f (%.1f to %.1f), trunk offset %.1f, registers %.1f." \
                     $pin_arrival $partition_insertion $insertion_min $insertion_max $root_offset $arrival]

# A buffer stays only where it brings the registers nearer to the target
lassign [[$block findInst clk_registers] getLocation] root_x root_y
while {$arrival < $target && [llength $pads] < $::env(PAD_LIMIT)} {
  set index [llength $pads]
  set location [list [expr {$root_x / 1000.0 + $index + 1}] [expr {$root_y / 1000.0}]]
  set pad [insert_buffer -buffer_cell $::env(PAD_BUFFER) -net clk_registers_net -location $location \
             -buffer_name clk_pad_$index -net_name clk_pad_${index}_net]
  if {$pad eq ""} {
    error "cts: no buffer inserted on clk_registers_net"
  }
  estimate_parasitics -placement
  set padded [expr {[middle_arrival $register_pins] - $root_offset}]
  if {abs($padded - $target) >= abs($arrival - $target)} {
    remove_buffers $pad
    estimate_parasitics -placement
    break
  }
  lappend pads $pad
  set arrival $padded
}
set_dont_touch [concat [get_cells clk_registers] $pads]
utl::info FLW 802 [format "Register tree padded by %d buffers: middle arrival %.1f against %.1f." \
                     [llength $pads] $arrival $target]

global_connect

# -----------------------------------------------------------------------------
# Constraints and repair
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. Repair first sees the trunk at
# the plain width, as sign-off's extraction prices it (see the
# specification's clocking section), where the partitions' registers are
# clocked later than the top's.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# The same repair with the trunk at its built width, where the partitions'
# registers are clocked earlier: setup into the partitions and hold out of
# them bind there. Hold is then repaired again at the plain width, in case
# the setup repair took a hold buffer.
foreach layer $::env(TRUNK_WIRE_LAYERS) {
  set_layer_rc -layer $layer -resistance $::env(TRUNK_WIRE_RES) -capacitance $::env(TRUNK_WIRE_CAP)
}
estimate_parasitics -placement
repair_timing_helper
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
