# -----------------------------------------------------------------------------
# remove_ports.tcl  Copy of a flat netlist without some outputs
# -----------------------------------------------------------------------------
# Called as: tclsh tools/remove_ports.tcl NETLIST COPY PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^)]*)\);} $text -> range]} {
  puts stderr "remove_ports: no module header in $source"
  exit 1
}
set header [split [string map {\n { }} [string range $text {*}$range]] ,]
set kept {}
foreach name $header {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
if {[llength $kept] != [llength $header] - [llength $ports]} {
  puts stderr "remove_ports: $source lacks one of the ports $ports"
  exit 1
}
set text [string replace $text {*}$range "[join $kept ",\n    "]"]

# Each output becomes a wire, so that its driver stays in place
foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?(\\s+$port;)\$" $text {\1wire\2\3} text]} {
    puts stderr "remove_ports: $port is not an output of $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
