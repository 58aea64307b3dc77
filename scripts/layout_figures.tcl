# -----------------------------------------------------------------------------
# layout_figures.tcl  Utilization, channel widths and SLVT share of a level
# -----------------------------------------------------------------------------
# Router session on one database, with FIGURES_LEVEL (gcv_bank or gcv_top),
# FIGURES_STAGE (floorplan or final), FIGURES_DB and FIGURES_OUT. The top's
# final run also reads the partition's counts from FIGURES_PARTITION.

set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc note {message} {
  puts "      $message"
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# Partitions start at 63% of their core area, cells and SRAMs together,
# taken as met within 2 points. The variables tighten a limit for the
# failing case.
set utilization_target    [setting FIGURES_UTILIZATION_TARGET 63]
set utilization_tolerance [setting FIGURES_UTILIZATION_TOLERANCE 2]
set channel_limit         [setting FIGURES_CHANNEL_LIMIT 12]
set slvt_limit            [setting FIGURES_SLVT_LIMIT 25]
set partition_master      gcv_bank

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

foreach name {FIGURES_LEVEL FIGURES_STAGE FIGURES_DB FIGURES_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set level $::env(FIGURES_LEVEL)
set stage $::env(FIGURES_STAGE)
if {$level ni {gcv_bank gcv_top} || $stage ni {floorplan final}} {
  puts "FAIL  unknown level $level or stage $stage"
  exit 1
}

if {![file exists $::env(FIGURES_DB)]} {
  puts "FAIL  $level: database $::env(FIGURES_DB) is missing"
  exit 1
}
read_db $::env(FIGURES_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $level} {
  puts "FAIL  $level: $::env(FIGURES_DB) holds [$block getName]"
  exit 1
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------

# Fill, decap and tap cells are physical only and are not counted as cells
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

set cell_area   0.0
set macro_area  0.0
set cells       0
set slvt_cells  0
set partitions  {}
set boxes       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    }
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt_cells
  }
}

if {$cells == 0} {
  puts "FAIL  $level: no standard cells in $::env(FIGURES_DB)"
  exit 1
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Cells and macros over the core area, as the floorplan is sized. The
# placement density, cells over the area that the macros leave free, is
# given too.
set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area  [expr {$core_area - $macro_area}]
set percent    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density    [expr {100.0 * $cell_area / $free_area}]
set figure [format "%s utilization at %s %.1f%% (%.0f um2 of cells and %.0f of macros in %.0f um2 of core)" \
  $level $stage $percent $cell_area $macro_area $core_area]

if {$level eq "gcv_bank" && $stage eq "floorplan"} {
  set low  [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  check [expr {$percent >= $low && $percent <= $high}] "$figure, target $utilization_target%"
} else {
  note $figure
}
note [format "%s placement density at %s %.1f%% of the free core area" $level $stage $density]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# Each partition edge faces the nearest partition that overlaps it, or else
# the die edge. A channel is plain when it holds no cell at all, fill and
# taps included, and a plain channel must not be wider than the limit.
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

if {$level eq "gcv_top" && $stage eq "final"} {
  if {[llength $partitions] == 0} {
    puts "FAIL  $level: no instance of $partition_master"
    exit 1
  }
  set die [$block getDieArea]
  set channels {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach side {east west north south} {
      set nearest {}
      set gap {}
      foreach other $partitions {
        if {$other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        switch -- $side {
          east  { set distance [expr {[$other_box xMin] - [$box xMax]}]
                  set shared [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] }
          west  { set distance [expr {[$box xMin] - [$other_box xMax]}]
                  set shared [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] }
          north { set distance [expr {[$other_box yMin] - [$box yMax]}]
                  set shared [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] }
          south { set distance [expr {[$box yMin] - [$other_box yMax]}]
                  set shared [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] }
        }
        if {$distance >= 0 && $shared > 0 && ($gap eq {} || $distance < $gap)} {
          set gap $distance
          set nearest $other
        }
      }

      # A channel between two partitions is taken once, from its west or south side
      if {$nearest ne {}} {
        if {$side in {west south}} {
          continue
        }
        set other_box [$nearest getBBox]
        set label "$name/[$nearest getName]"
        if {$side eq "east"} {
          set area [list [$box xMax] [expr {max([$box yMin], [$other_box yMin])}] \
                         [$other_box xMin] [expr {min([$box yMax], [$other_box yMax])}]]
        } else {
          set area [list [expr {max([$box xMin], [$other_box xMin])}] [$box yMax] \
                         [expr {min([$box xMax], [$other_box xMax])}] [$other_box yMin]]
        }
      } else {
        set label "$name/$side edge"
        switch -- $side {
          east  { set area [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] }
          west  { set area [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] }
          north { set area [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]] }
          south { set area [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] }
        }
      }
      lappend channels [list $label $side $area]
    }
  }

  # Cells inside each channel, in one pass over the instances
  set occupants [lrepeat [llength $channels] 0]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set index 0
    foreach channel $channels {
      lassign [lindex $channel 2] x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lset occupants $index [expr {[lindex $occupants $index] + 1}]
      }
      incr index
    }
  }

  set plain 0
  set widest 0.0
  foreach channel $channels count $occupants {
    lassign $channel label side area
    lassign $area x_low y_low x_high y_high
    set width [um [expr {$side in {east west} ? $x_high - $x_low : $y_high - $y_low}]]
    if {$count > 0} {
      note [format "channel %-24s %7.3f um, holds %d cells, not plain" $label $width $count]
      continue
    }
    incr plain
    set widest [expr {max($widest, $width)}]
    check [expr {$width <= $channel_limit}] \
      [format "channel %-24s %7.3f um, plain, at most %s um" $label $width $channel_limit]
  }
  if {$plain == 0} {
    check 0 "$level: no plain channel found"
  }
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

if {$stage eq "final"} {
  set share [expr {100.0 * $slvt_cells / $cells}]
  check [expr {$share <= $slvt_limit}] \
    [format "%s SLVT share %.1f%% (%d of %d cells), at most %s%%" $level $share $slvt_cells $cells $slvt_limit]

  # Whole chip: the top's own cells and every partition instance's
  if {$level eq "gcv_top"} {
    set partition_file [setting FIGURES_PARTITION ""]
    if {$partition_file eq "" || ![file exists $partition_file]} {
      check 0 "chip SLVT share: the partition's counts are missing"
    } else {
      set handle [open $partition_file]
      set counts [read $handle]
      close $handle
      set instances [llength $partitions]
      set chip_cells [expr {$cells + $instances * [dict get $counts cells]}]
      set chip_slvt  [expr {$slvt_cells + $instances * [dict get $counts slvt_cells]}]
      set share [expr {100.0 * $chip_slvt / $chip_cells}]
      check [expr {$share <= $slvt_limit}] \
        [format "chip SLVT share %.1f%% (%d of %d cells, top and %d partitions), at most %s%%" \
           $share $chip_slvt $chip_cells $instances $slvt_limit]
    }
  }
}

# -----------------------------------------------------------------------------
# Counts and verdict
# -----------------------------------------------------------------------------

set handle [open $::env(FIGURES_OUT) w]
puts $handle [list level $level stage $stage cells $cells slvt_cells $slvt_cells \
  cell_area [format %.2f $cell_area] free_area [format %.2f $free_area] utilization [format %.2f $percent]]
close $handle

if {$failures > 0} {
  puts "$level $stage figures: $failures failed"
  exit 1
}
puts "$level $stage figures: passed"
