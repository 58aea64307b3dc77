# -----------------------------------------------------------------------------
# swap_scan_inputs.awk  Netlist with two scan inputs exchanged
# -----------------------------------------------------------------------------
#
# awk -f swap_scan_inputs.awk NETLIST NETLIST > BROKEN. The first two scan
# flops of the file take each other's scan input, which cuts one chain and
# lengthens another, or closes a loop inside one chain.

NR == FNR {
  if (found < 2 && match($0, /\.SI\([^)]*\)/)) {
    found++
    connection[found] = substr($0, RSTART, RLENGTH)
  }
  next
}

swapped < 2 && match($0, /\.SI\([^)]*\)/) {
  swapped++
  $0 = substr($0, 1, RSTART - 1) connection[3 - swapped] substr($0, RSTART + RLENGTH)
}

{
  print
}

END {
  if (found < 2 || connection[1] == connection[2]) {
    exit 1
  }
}
