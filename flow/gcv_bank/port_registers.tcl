# -----------------------------------------------------------------------------
# port_registers.tcl  Port registers held under the spine edge
# -----------------------------------------------------------------------------

# Every partition input is registered at the pin and every output leaves a
# register, which together get only 150 ps of the cycle. The placer would
# pull a port register towards the logic that it feeds, far from its pin, so
# the port registers are kept in a band along the spine edge; other cells may
# share the band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set depth 8.0

set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - int($depth * $dbu)}] \
  [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region port_registers]

# A register whose D is a port net, or whose QN reaches an output port
# directly or through one inverter or buffer
set clock_ports {clk ring_clk scan_en test_mode}
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set registers [[$iterm getInst] getName] 1
      }
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
        }
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
    }
  }
}

foreach name [dict keys $registers] {
  $group addInst [$block findInst $name]
}
utl::info FLW 903 "port_registers: [dict size $registers] registers held in the top $depth um"
