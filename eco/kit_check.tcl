# -----------------------------------------------------------------------------
# kit_check.tcl  Banned cells, outline, macros and pins of a layout
# -----------------------------------------------------------------------------

# Writes the layout's outline, macro placement and pin shapes to CHECK_OUT,
# and fails on any instance of a cell in CHECK_BANNED, and, with
# CHECK_REFERENCE, on any line that differs from that earlier inventory.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# -----------------------------------------------------------------------------
# Inventory
# -----------------------------------------------------------------------------

proc box_text {box} {
  format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set lines {}
lappend lines "die [box_text [$block getDieArea]]"
lappend lines "core [box_text [$block getCoreArea]]"

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [format "macro %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
                   $x $y [$inst getOrient] [$inst getPlacementStatus]]
  incr macros
}

set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [format "pin %s %s %s" [$bterm getName] [[$box getTechLayer] getName] [box_text $box]]
      incr pins
    }
  }
}
set lines [lsort $lines]

set channel [open $::env(CHECK_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "$level: $macros macros and $pins pin shapes written to $::env(CHECK_OUT)"

# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------

set banned {}
set channel [open $::env(CHECK_BANNED)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s} "$line " -> name] && ![string match "#*" $line]} {
    dict set banned $name 1
  }
}
close $channel
if {[dict size $banned] == 0} {
  puts "FAIL  $level: no banned cell read from $::env(CHECK_BANNED)"
  exit 1
}

set found {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict incr found $name
  }
}
if {[dict size $found]} {
  incr failures
  dict for {name count} $found {
    puts "FAIL  $level: $count instances of banned cell $name"
  }
} else {
  puts "PASS  $level: no instance of the [dict size $banned] banned cells\
    among [llength [$block getInsts]] instances"
}

# -----------------------------------------------------------------------------
# Comparison with the signed-off layout
# -----------------------------------------------------------------------------

if {[info exists ::env(CHECK_REFERENCE)]} {
  set channel [open $::env(CHECK_REFERENCE)]
  set reference [lsort [split [string trim [read $channel]] \n]]
  close $channel
  set differences 0
  foreach line $reference {
    if {[lsearch -exact -sorted $lines $line] < 0} {
      puts "FAIL  $level: changed or missing: $line"
      incr differences
    }
  }
  foreach line $lines {
    if {[lsearch -exact -sorted $reference $line] < 0} {
      puts "FAIL  $level: new: $line"
      incr differences
    }
  }
  if {$differences} {
    incr failures
  } else {
    puts "PASS  $level: outline, $macros macros and $pins pin shapes as in $::env(CHECK_REFERENCE)"
  }
}

if {$failures} {
  puts "$level kit check: failed"
  exit 1
}
puts "$level kit check: passed"
