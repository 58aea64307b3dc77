# -----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its scan twin
# -----------------------------------------------------------------------------

# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# QN output. The scan input stays open until the chains are stitched after
# the first global placement.

set block    [ord::get_db_block]
set db       [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }

  # No SLVT sequential cell may stay (kit update), so SLVT flops become LVT
  if {$flavour eq "SL"} {
    set flavour L
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  # The twin has two more pins, so the instance is made anew under its
  # own name and the three nets are carried over.
  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

# The reset synchronizers keep their flops with asynchronous clear, which
# have no scan twin. test_mode bypasses them in shift. Any other register
# left here could not join a chain.
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr unscanned
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan_swap: [$inst getName] ($master) has no scan twin"
  }
}

utl::info FLW 901 "scan_swap: $swapped flops swapped to SDFH, $unscanned asynchronous-clear flops left out"
