# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing, clock insertion, spread and clock slew
# -----------------------------------------------------------------------------

set session_start [clock seconds]

# Settings
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set out_dir       $::env(FLAT_OUT)
set insertion_max $::env(FLAT_INSERTION_MAX)
set spread_max    $::env(FLAT_SPREAD_MAX)
set budget_clock  $::env(FLAT_BUDGET_CLOCK)
set pin_max       $::env(FLAT_PIN_MAX)
set inside_max    $::env(FLAT_INSIDE_MAX)
set slew_only     [expr {[info exists ::env(FLAT_SLEW_ONLY)] && $::env(FLAT_SLEW_ONLY) eq "1"}]
set parasitics    [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "router"}]
file mkdir $out_dir

set_thread_count $::env(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Libraries
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The partition is read as its routed netlist, not as its timing view. Its
# SPEF names nets through the partition's ports, which read_spef -path
# follows only in a hierarchical link.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier gcv_top

# Partition instances. The hierarchical link gives each copy a module of
# its own, named after gcv_bank.
set banks {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match gcv_bank* [get_property $cell ref_name]]} {
    lappend banks [get_full_name $cell]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] == 0} {
  error "no instance of gcv_bank in gcv_top"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets of the top's constraints count from the mean clock
# arrival, which here covers the partitions' registers too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The map SRAMs are constrained only in the partition's own file, which is
# not read here. Their typical-only view gets the same doubled derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Clock slew limits as read, one per clock
write_sdc $out_dir/constraints.sdc
set slew_limit {}
set sdc_file [open $out_dir/constraints.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{([^\}]*)\}\]} $line -> value names]} {
    continue
  }
  foreach name $names {
    if {![dict exists $slew_limit $name] || $value < [dict get $slew_limit $name]} {
      dict set slew_limit $name $value
    }
  }
}
close $sdc_file

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# Summary and detail lines
set summary {}
set details {}
set failed 0

proc result {verdict name text} {
  global summary failed
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend summary [format "%-6s %-20s %s" $verdict $name $text]
}

proc detail {text} {
  global details
  lappend details $text
}

proc ps {value} {
  format %.1f $value
}

proc verdict {passed} {
  expr {$passed ? "PASS" : "FAIL"}
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Drivers without parasitics are accepted only where nothing loads them
# (tie cells and unused outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A driver is a cell's output pin or an input port
  set pin [get_pins -quiet $name]
  set port ""
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "annotation report not understood"
}
result [verdict [expr {[llength $missing] == 0}]] parasitics \
  "[llength $missing] loaded drivers without parasitics, $unloaded unloaded"
foreach name [lrange $missing 0 19] {
  detail "unannotated driver $name"
}

# SRAM views mark a memory, not always a macro
proc is_macro_cell {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# With FLAT_SLEW_ONLY=1 the session reads only the clock slew, for
# parasitics whose other figures are judged elsewhere
if {!$slew_only} {

  # ---------------------------------------------------------------------------
  # Slack
  # ---------------------------------------------------------------------------

  # Partition instance that holds a pin, or the top
  proc instance_group {name} {
    global banks
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $banks} {
      return [string range $name 0 $slash-1]
    }
    return top
  }

  # Every endpoint is sorted by the partition instance that holds it, or the
  # top. Slack is that of the worst path to the endpoint.
  set groups [concat $banks top]
  foreach group $groups {
    foreach check {setup hold} {
      dict set worst $group $check 1e30
      dict set violations $group $check 0
    }
  }
  set endpoint_count 0
  array set violators {setup {} hold {}}
  set unit_worst {}
  foreach pin [sta::endpoints] {
    incr endpoint_count
    set name [get_full_name $pin]
    set group [instance_group $name]
    # The top's endpoints are also sorted by the RTL unit that holds them,
    # whose instance name leads the flat cell name (u_merge.entry...)
    set unit ""
    if {$group eq "top" && [regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit_name]} {
      set unit $unit_name
    }
    foreach check {setup hold} property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      if {$slack < [dict get $worst $group $check]} {
        dict set worst $group $check $slack
      }
      if {$unit ne "" && (![dict exists $unit_worst $unit $check]
                          || $slack < [dict get $unit_worst $unit $check])} {
        dict set unit_worst $unit $check $slack
      }
      if {$slack < 0} {
        dict set violations $group $check [expr {[dict get $violations $group $check] + 1}]
        lappend violators($check) [list $slack $name]
      }
    }
  }
  if {$endpoint_count == 0} {
    error "no timing endpoints"
  }

  # Whole design
  foreach check {setup hold} delay {max min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set count 0
    foreach group $groups {
      incr count [dict get $violations $group $check]
    }
    result [verdict [expr {$wns >= 0}]] $check \
      "wns [ps $wns] ps, tns [ps $tns] ps, $count violating endpoints of $endpoint_count"
  }

  # Paths leaving each instance run through its output pins
  proc leaving {bank delay} {
    set outputs [get_pins -filter "direction == output" $bank/*]
    set slack 1e30
    set count 0
    foreach path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      incr count
    }
    foreach path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    list $slack $count
  }

  # Each partition instance
  foreach bank $banks {
    foreach check {setup hold} delay {max min} {
      set inside [dict get $worst $bank $check]
      set inside_count [dict get $violations $bank $check]
      lassign [leaving $bank $delay] out out_count
      set passed [expr {$inside >= 0 && $out >= 0}]
      result [verdict $passed] "$check $bank" \
        "inside [ps $inside] ps ($inside_count violating), leaving [ps $out] ps ($out_count violating)"
    }
  }
  # Worst slack into each of the top's RTL units, for information: the
  # partition checks above and the whole-design checks judge them
  foreach unit [lsort [dict keys $unit_worst]] {
    set text {}
    foreach check {setup hold} {
      if {[dict exists $unit_worst $unit $check]} {
        lappend text "$check [ps [dict get $unit_worst $unit $check]] ps"
      }
    }
    result INFO "unit $unit" [join $text ", "]
  }

  # Top level and worst endpoints
  foreach check {setup hold} {
    detail [format "%-8s top worst %s ps, %d violating endpoints" $check \
              [ps [dict get $worst top $check]] [dict get $violations top $check]]
    foreach entry [lrange [lsort -real -index 0 $violators($check)] 0 19] {
      detail [format "%-8s %7s ps at %s" $check [ps [lindex $entry 0]] [lindex $entry 1]]
    }
  }

  # ---------------------------------------------------------------------------
  # Clock insertion and spread
  # ---------------------------------------------------------------------------

  # Latency of each flop's active clock edge from the clock port, early and
  # late. Macro clock pins are not flops and are left out.
  proc arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} {
        dict set found "$name $edge" [list $rise_early $rise_late $fall_early $fall_late]
      }
    }
    return $found
  }

  proc flop_latency {pin clock edge source} {
    set found [arrivals $pin]
    set key "$clock $edge"
    if {![dict exists $found $key]} {
      return {}
    }
    lassign [dict get $found $key] rise_early rise_late fall_early fall_late
    if {$rise_late ne "---"} {
      return [list [expr {$rise_early - $source}] [expr {$rise_late - $source}]]
    }
    if {$fall_late ne "---"} {
      return [list [expr {$fall_early - $source}] [expr {$fall_late - $source}]]
    }
    return {}
  }

  # Flop clock pins
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_cell [get_cells -of_objects $pin]]} {
      dict set flops [get_full_name $pin] 0
    }
  }

  # Latency, insertion and spread of each clock
  foreach clock [lmap object [all_clocks] { get_full_name $object }] {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set source [arrivals $port]
    set latest {-1e30 ""}
    set earliest {1e30 ""}
    set late_low 1e30
    set early_high -1e30
    set count 0
    set by_group {}
    foreach edge {rise fall} symbol {^ v} index {1 3} {
      if {![dict exists $source "$clock $symbol"]} {
        continue
      }
      set source_time [lindex [dict get $source "$clock $symbol"] $index]
      foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $flops $name]} {
          continue
        }
        set latency [flop_latency $pin $clock $symbol $source_time]
        if {$latency eq ""} {
          continue
        }
        dict set flops $name 1
        incr count
        lassign $latency early late
        if {$late > [lindex $latest 0]} {
          set latest [list $late $name]
        }
        if {$early < [lindex $earliest 0]} {
          set earliest [list $early $name]
        }
        set late_low [expr {min($late_low, $late)}]
        set early_high [expr {max($early_high, $early)}]
        set group [instance_group $name]
        if {![dict exists $by_group $group]} {
          dict set by_group $group [list $late $late]
        }
        lassign [dict get $by_group $group] low high
        dict set by_group $group [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
      }
    }
    if {$count == 0} {
      result FAIL "insertion $clock" "no flop has an arrival of this clock"
      continue
    }

    # Insertion is the late latency, derate included
    lassign $latest late_max late_pin
    result [verdict [expr {$late_max <= $insertion_max}]] "insertion $clock" \
      "latest [ps $late_max] ps (late, derated) at $late_pin, $count flops, limit [ps $insertion_max] ps"

    # The spread compares like with like: late latencies among themselves,
    # and early ones among themselves.
    set late_spread [expr {$late_max - $late_low}]
    set early_spread [expr {$early_high - [lindex $earliest 0]}]
    set spread [expr {max($late_spread, $early_spread)}]
    result [verdict [expr {$spread <= $spread_max}]] "spread $clock" \
      "[ps $spread] ps (late [ps $late_low] to [ps $late_max] ps, early [ps [lindex $earliest 0]] to [ps $early_high] ps), limit [ps $spread_max] ps"

    foreach group [lsort -dictionary [dict keys $by_group]] {
      lassign [dict get $by_group $group] low high
      detail [format "latency  %-9s %-9s late %7s to %7s ps" $clock $group [ps $low] [ps $high]]
    }

    # The insertion is shared out between the top's tree to each partition
    # pin and the tree inside the partition, spreads included
    if {$clock eq $budget_clock} {
      set pin_worst {-1e30 ""}
      set inside_worst {-1e30 ""}
      foreach bank $banks {
        set pin_latency [flop_latency [get_pins $bank/$clock] $clock ^ [lindex [dict get $source "$clock ^"] 1]]
        if {$pin_latency eq "" || ![dict exists $by_group $bank]} {
          result FAIL "partition pin $clock" "no arrival at $bank/$clock or at its flops"
          set pin_worst {1e30 ""}
          break
        }
        set pin_late [lindex $pin_latency 1]
        set inside [expr {[lindex [dict get $by_group $bank] 1] - $pin_late}]
        detail [format "partition %-9s %-9s pin %7s ps, inside %7s ps" $clock $bank [ps $pin_late] [ps $inside]]
        if {$pin_late > [lindex $pin_worst 0]} {
          set pin_worst [list $pin_late $bank]
        }
        if {$inside > [lindex $inside_worst 0]} {
          set inside_worst [list $inside $bank]
        }
      }
      if {[lindex $pin_worst 0] < 1e30} {
        result [verdict [expr {[lindex $pin_worst 0] <= $pin_max}]] "partition pin $clock" \
          "latest [ps [lindex $pin_worst 0]] ps (late, derated) at [lindex $pin_worst 1]/$clock, limit [ps $pin_max] ps"
        result [verdict [expr {[lindex $inside_worst 0] <= $inside_max}]] "partition tree $clock" \
          "[ps [lindex $inside_worst 0]] ps from the pin to the latest flop of [lindex $inside_worst 1], limit [ps $inside_max] ps"
      }
    }

    # Launch and capture pairs, crosstalk-free and with reconvergence credit
    foreach check {setup hold} {
      with_output_to_variable text { report_clock_skew -clock $clock -$check -digits 3 }
      if {[regexp "(-?\[0-9.\]+) +$check skew" $text -> skew]} {
        regexp {source latency (\S+)} $text -> launch
        regexp {target latency (\S+)} $text -> capture
        result INFO "pair skew $clock" "$check [ps $skew] ps, $launch to $capture"
      }
    }
  }

  # Flops that no clock reaches
  set unclocked {}
  dict for {name seen} $flops {
    if {!$seen} {
      lappend unclocked $name
    }
  }
  result [verdict [expr {[llength $unclocked] == 0}]] "clocked flops" \
    "[llength $unclocked] of [dict size $flops] flops without a clock arrival"
  foreach name [lrange $unclocked 0 19] {
    detail "unclocked $name"
  }

}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# Every leaf pin from the clock port to the register and macro clock pins,
# through buffers, inverters and gates. A hierarchical pin joins the net
# outside the instance to the net of the same name inside it.
proc clock_pins {clock} {
  set pins {}
  set seen {}
  set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        foreach other [list [get_nets -quiet $name] [get_nets -quiet -of_objects $pin]] {
          if {$other ne ""} {
            lappend nets $other
          }
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[is_macro_cell $cell]} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {[llength $inputs] == 1} {
        set kind tree
      } else {
        set kind gate
      }
      dict set pins $name [list $pin $kind]
      if {[get_property $pin direction] ne "input" || $kind in {register macro}} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && [get_property $output clocks] ne ""} {
          dict set pins [get_full_name $output] [list $output $kind]
          lappend nets $next
        }
      }
    }
  }
  return $pins
}

# Slew at every pin against the clock's limit
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
  set pins [clock_pins $clock]
  set worst {0 ""}
  set over 0
  set kinds {}
  set limit [expr {[dict exists $slew_limit $clock] ? [dict get $slew_limit $clock] : ""}]
  dict for {name entry} $pins {
    lassign $entry pin kind
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 -1 ""]
    }
    lassign [dict get $kinds $kind] count kind_slew kind_pin
    if {$slew > $kind_slew} {
      set kind_slew $slew
      set kind_pin $name
    }
    dict set kinds $kind [list [incr count] $kind_slew $kind_pin]
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 20} {
        detail [format "slew     %-9s %7s ps at %s" $clock [ps $slew] $name]
      }
    }
  }
  lassign $worst slew name
  if {[dict size $pins] == 0} {
    result FAIL "clock slew $clock" "no clock network found"
  } elseif {$limit eq ""} {
    result FAIL "clock slew $clock" \
      "worst [ps $slew] ps at $name over [dict size $pins] pins, and the constraints set no clock path limit"
  } else {
    result [verdict [expr {$over == 0}]] "clock slew $clock" \
      "worst [ps $slew] ps at $name, $over of [dict size $pins] pins over, limit [ps $limit] ps"
  }
  foreach kind {tree gate register macro} {
    if {[dict exists $kinds $kind]} {
      lassign [dict get $kinds $kind] count kind_slew kind_pin
      detail [format "slew     %-9s %-9s %6d pins, worst %7s ps at %s" $clock $kind $count [ps $kind_slew] $kind_pin]
    }
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Session time and peak memory
set elapsed [expr {[clock seconds] - $session_start}]
set memory "unknown"
if {![catch {open /proc/self/status} status_file]} {
  if {[regexp {VmHWM:\s+(\d+)} [read $status_file] -> kilobytes]} {
    set memory "[format %.1f [expr {$kilobytes / 1048576.0}]] GB"
  }
  close $status_file
}
result INFO session "$elapsed s, peak memory $memory"

# Details with the worst setup and hold paths
set report [open $out_dir/details.txt w]
puts $report [join $details "\n"]
puts $report ""
foreach delay {max min} {
  with_output_to_variable text { report_checks -path_delay $delay -format full_clock_expanded -digits 1 }
  puts $report $text
}
close $report

# The summary appears only once every check has run, so that a session
# that stops early leaves none.
set header "gcv_top flat with [llength $banks] gcv_bank instances, corner $corner, mode $mode, $parasitics parasitics"
set verdict_line "RESULT [expr {$failed ? "FAIL" : "PASS"}]"
set temporary [open $out_dir/summary.txt.new w]
puts $temporary [join [concat [list $header] $summary [list $verdict_line]] "\n"]
close $temporary
file rename -force $out_dir/summary.txt.new $out_dir/summary.txt
puts [join [concat [list $header] $summary [list $verdict_line]] "\n"]

exit $failed
