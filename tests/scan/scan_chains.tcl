# -----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains of a routed netlist, traced by connection
# -----------------------------------------------------------------------------
# Called as: tclsh tests/scan/scan_chains.tcl LEVEL NETLIST OUT_DIR [PARTITION_CHAINS]

lassign $argv level netlist out_dir partition_chains

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {![file exists $netlist]} {
  fail "$level: netlist $netlist is missing"
}

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

# Escaped names lose their backslash and closing blank; bus bits keep their index
proc net_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[().,{}:\[\]]|\S}

set ports   [dict create]
set loads   [dict create]
set outputs [dict create]
set kinds   [dict create]
set module  ""
set level_module ""

foreach statement [split $text ";"] {
  set tokens [regexp -all -inline $token_pattern $statement]
  if {[llength $tokens] == 0} {
    continue
  }
  set first [lindex $tokens 0]

  switch -- $first {
    module {
      set module [lindex $tokens 1]
      continue
    }
    endmodule {
      set module ""
      set tokens [lrange $tokens 1 end]
      if {[llength $tokens] == 0} {
        continue
      }
      set first [lindex $tokens 0]
      if {$first eq "module"} {
        set module [lindex $tokens 1]
        continue
      }
    }
  }
  if {$module ne $level} {
    continue
  }
  set level_module $module

  # Ports and their widths
  if {$first in {input output inout}} {
    set index 1
    set high 0
    set low 0
    set bus 0
    if {[lindex $tokens 1] eq "\["} {
      set high [lindex $tokens 2]
      set low  [lindex $tokens 4]
      set index 6
      set bus 1
    }
    foreach name [lrange $tokens $index end] {
      if {$name eq ","} {
        continue
      }
      set name [net_name $name]
      dict set ports $name [list $first $bus $high $low]
    }
    continue
  }
  if {$first in {wire assign supply0 supply1 tri}} {
    if {$first eq "assign"} {
      fail "$level: assign statements are not traced ([string trim $statement])"
    }
    continue
  }

  # Instance: TYPE NAME ( .PIN ( bits ) , ... )
  set cell [net_name $first]
  set name [net_name [lindex $tokens 1]]
  dict set kinds $name $cell
  set position 2
  set count [llength $tokens]
  while {$position < $count} {
    if {[lindex $tokens $position] ne "."} {
      incr position
      continue
    }
    set pin [lindex $tokens [expr {$position + 1}]]
    set position [expr {$position + 3}]
    set bits {}
    set depth 1
    while {$position < $count && $depth > 0} {
      set token [lindex $tokens $position]
      switch -- $token {
        ( { incr depth }
        ) { incr depth -1 }
        \{ - \} - , {}
        default { lappend bits [net_name $token] }
      }
      incr position
    }

    # Buses are connected most significant bit first
    set width [llength $bits]
    for {set bit 0} {$bit < $width} {incr bit} {
      set net [lindex $bits [expr {$width - 1 - $bit}]]
      set pin_bit [expr {$width > 1 ? "$pin\[$bit\]" : $pin}]
      if {$pin_bit in {QN Y} || [string match *scan_out* $pin_bit]} {
        dict set outputs $name $pin_bit $net
      } else {
        dict lappend loads $net [list $name $pin_bit]
      }
    }
  }
}

if {$level_module eq ""} {
  fail "$level: no module $level in $netlist"
}

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

# The top's chains run on through the partition's own, which its chain list
# gives as {scan_in scan_out clock length parity}
set partition [dict create]
if {$level eq "gcv_top"} {
  if {$partition_chains eq "" || ![file exists $partition_chains]} {
    fail "$level: the partition's chain list is missing"
  }
  set handle [open $partition_chains]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 5} {
      lassign $line scan_in scan_out clock length parity
      dict set partition $scan_in [list $scan_out $length $parity]
    }
  }
  close $handle
}

# Scan output port bits by the name of the net that drives them
set port_outputs [dict create]
dict for {name entry} $ports {
  lassign $entry direction bus port_high port_low
  if {$direction ne "output" || $name ni {scan_out ring_scan_out}} {
    continue
  }
  if {!$bus} {
    dict set port_outputs $name 1
    continue
  }
  for {set bit [expr {min($port_high, $port_low)}]} {$bit <= max($port_high, $port_low)} {incr bit} {
    dict set port_outputs "$name\[$bit\]" 1
  }
}

proc is_repeater {cell} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $cell]
}

# Every chain element that a net reaches through buffers and inverters, each
# with the number of inversions on the way
proc chain_sinks {net} {
  global loads kinds port_outputs
  set sinks {}
  set frontier [list [list $net 0]]
  set seen [dict create $net 1]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inversions
      if {[dict exists $port_outputs $current]} {
        lappend sinks [list port $current $inversions]
      }
      if {![dict exists $loads $current]} {
        continue
      }
      foreach load [dict get $loads $current] {
        lassign $load inst pin
        set cell [dict get $kinds $inst]
        if {$pin eq "SI"} {
          lappend sinks [list flop $inst $inversions]
        } elseif {$cell eq "gcv_bank" && [string match *scan_in* $pin]} {
          lappend sinks [list partition "$inst $pin" $inversions]
        } elseif {$pin eq "A" && [is_repeater $cell]} {
          set out [repeater_output $inst]
          if {$out ne "" && ![dict exists $seen $out]} {
            dict set seen $out 1
            lappend next [list $out [expr {$inversions + [string match *INV* $cell]}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc repeater_output {inst} {
  global outputs
  if {[dict exists $outputs $inst Y]} {
    return [dict get $outputs $inst Y]
  }
  return ""
}

# Follows one chain from its input port. Returns its length and parity, the
# flops at this level and the partitions passed.
proc follow_chain {scan_in scan_out} {
  global level outputs partition
  set net $scan_in
  set length 0
  set flops 0
  set inversions 0
  set hops 0
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "$level: chain $scan_in branches or stops after $length flops at net $net ($sinks)"
    }
    lassign [lindex $sinks 0] kind object path_inversions
    incr inversions $path_inversions
    switch -- $kind {
      port {
        if {$object ne $scan_out} {
          fail "$level: chain $scan_in ends at $object, not at $scan_out"
        }
        return [list $length [expr {$inversions % 2}] $flops $hops]
      }
      flop {
        incr length
        incr flops
        incr inversions
        if {![dict exists $outputs $object QN]} {
          fail "$level: scan flop $object has no output"
        }
        set net [dict get $outputs $object QN]
      }
      partition {
        lassign $object inst pin
        if {![dict exists $partition $pin]} {
          fail "$level: $inst/$pin starts no partition chain"
        }
        lassign [dict get $partition $pin] partition_out partition_length partition_parity
        incr length $partition_length
        incr hops
        incr inversions $partition_parity
        if {![dict exists $outputs $inst $partition_out]} {
          fail "$level: $inst/$partition_out is not connected"
        }
        set net [dict get $outputs $inst $partition_out]
      }
    }
  }
}

# Chain ends by port, core chains first
set chains {}
lassign [dict get $ports scan_in] direction bus high low
for {set bit $low} {$bit <= $high} {incr bit} {
  lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]" clk
}
lappend chains ring_scan_in ring_scan_out ring_clk

set scan_flops 0
set partitions 0
dict for {inst cell} $kinds {
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {$cell eq "gcv_bank"} {
    incr partitions
  }
}

# Chain list: one line a chain, read by the top level's run

file mkdir $out_dir
set list_file [open $out_dir/chains.txt w]
set chained 0
set count 0
foreach {scan_in scan_out clock} $chains {
  lassign [follow_chain $scan_in $scan_out] length parity flops hops
  puts $list_file [list $scan_in $scan_out $clock $length $parity]
  puts [format "chain %-14s to %-15s %-8s %5d flops, parity %d, %d at this level, %d partitions" \
    $scan_in $scan_out $clock $length $parity $flops $hops]
  incr chained $flops
  incr count

  # Each core chain runs through one partition and the ring chain through
  # every one, and the head's own ring node follows them (DR-9)
  if {$level eq "gcv_top"} {
    set expected [expr {$clock eq "ring_clk" ? $partitions : 1}]
    if {$hops != $expected || $flops == 0} {
      fail "$level: chain $scan_in passes $hops partitions and $flops top flops, expected $expected and some"
    }
  }
}
close $list_file

if {$chained != $scan_flops} {
  fail "$level: the chains hold $chained of $scan_flops scan flops"
}
puts "$level: $count chains hold all $scan_flops scan flops of the level"

# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------

# The chains are numbered as listed, the ring chain last. The resets are
# held inactive and every other input at 0.
set chain_width [expr {$high - $low + 2}]
set harness [open $out_dir/scan_dut.sv w]
puts $harness "module scan_dut ("
puts $harness "  input  logic clk,"
puts $harness "  input  logic ring_clk,"
puts $harness "  input  logic scan_en,"
puts $harness "  input  logic test_mode,"
puts $harness "  input  logic \[[expr {$chain_width - 1}]:0\] chain_in,"
puts $harness "  output logic \[[expr {$chain_width - 1}]:0\] chain_out"
puts $harness ");"
puts $harness ""
puts $harness "  $level u_level ("
set connections {}
dict for {name entry} $ports {
  lassign $entry direction bus port_high port_low
  switch -- $name {
    clk - ring_clk - scan_en - test_mode {
      lappend connections "    .$name\($name\)"
    }
    rst_n - ring_rst_n {
      lappend connections "    .$name\(1'b1\)"
    }
    scan_in {
      lappend connections "    .scan_in(chain_in\[[expr {$chain_width - 2}]:0\])"
    }
    scan_out {
      lappend connections "    .scan_out(chain_out\[[expr {$chain_width - 2}]:0\])"
    }
    ring_scan_in {
      lappend connections "    .ring_scan_in(chain_in\[[expr {$chain_width - 1}]\])"
    }
    ring_scan_out {
      lappend connections "    .ring_scan_out(chain_out\[[expr {$chain_width - 1}]\])"
    }
    default {
      if {$direction eq "input"} {
        lappend connections "    .$name\('0)"
      } else {
        lappend connections "    .$name\(\)"
      }
    }
  }
}
puts $harness [join $connections ",\n"]
puts $harness "  );"
puts $harness ""
puts $harness "endmodule"
close $harness

# Chain table for the testbench
set table [open $out_dir/chains.svh w]
set lengths {}
set parities {}
set ring_flags {}
set handle [open $out_dir/chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 5} {
    lassign $line scan_in scan_out clock length parity
    lappend lengths $length
    lappend parities $parity
    lappend ring_flags [expr {$clock eq "ring_clk"}]
  }
}
close $handle
puts $table "localparam int CHAINS = $chain_width;"
puts $table "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $table "localparam bit CHAIN_RING   \[CHAINS\] = '{[join $ring_flags {, }]};"
close $table
