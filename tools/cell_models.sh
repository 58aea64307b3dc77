#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cell_models.sh  Standard cell simulation models from Liberty
# -----------------------------------------------------------------------------
# Called as: cell_models.sh OUT.v LIBERTY...

set -eu
out=$1
shift

# Clock gates get no model here (UTIL-014); rtl/macros holds the one in use
libs=()
for lib in "$@"; do
  test -f "$lib" || { echo "cell_models: $lib is missing" >&2; exit 1; }
  libs+=(--lib "$lib")
done

mkdir -p "$(dirname "$out")"
gatesyn models "${libs[@]}" -o "$out.new"
mv "$out.new" "$out"
