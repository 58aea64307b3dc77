# -----------------------------------------------------------------------------
# open_pins.tcl  Instance pins of a flat netlist left open
# -----------------------------------------------------------------------------
# Called as: tclsh tools/open_pins.tcl NETLIST PIN..

lassign $argv netlist
set pins [lrange $argv 1 end]

set channel [open $netlist]
set text [read $channel]
close $channel

# A pin that no instance has stops the check
foreach pin $pins {
  if {[regsub -all "\\.$pin\\s*\\(\[^()\]*\\)" $text ".$pin\()" text] == 0} {
    puts stderr "open_pins: no instance in $netlist has the pin $pin"
    exit 1
  }
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
