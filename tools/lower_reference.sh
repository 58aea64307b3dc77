#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lower_reference.sh  Reference netlist lowered to one-bit gate cells
# -----------------------------------------------------------------------------
# Called as: lower_reference.sh REFERENCE.v TOP OUT.v ZERO_UNKNOWNS LIBERTY...

set -eu
reference=$1
top=$2
out=$3
zero_unknowns=$4
shift 4

# The reference writes its word cells as escaped names, which Yosys reads
# as user modules. Each is retyped to the built-in cell of that name so that
# techmap can lower it.
commands=""
for lib in "$@"; do
  test -f "$lib" || { echo "lower_reference: $lib is missing" >&2; exit 1; }
  commands+="read_liberty -lib $lib; "
done
commands+="read_verilog $reference; hierarchy -top $top; "
for type in $(grep -o '^  \\\$[a-z_]*' "$reference" | sed 's/^  \\\$//' | sort -u); do
  commands+="chtype -map \\\$$type \$$type; "
done

# The candidate side may hold no unknown constant, so its unknowns read 0.
# Nets of no width are dropped because the checker refuses them.
commands+="techmap; "
if [ "$zero_unknowns" = 1 ]; then
  commands+="setundef -zero; "
fi
commands+="opt_clean; write_verilog -noattr -noexpr $out.new"

mkdir -p "$(dirname "$out")"
yosys -q -l "$reference.lower.log" -p "$commands"
mv "$out.new" "$out"
