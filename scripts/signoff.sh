#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Whole sign-off of both levels
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS first. The sign-off command then runs whole
# on the partition and on the top, one after the other. The kit-update ECO
# follows on both signed-off layouts, with its own sign-off runs, and the
# project's own checks come last. Every step runs whether or not an earlier one
# failed. A sign-off run exits non-zero only on a failure that
# signoff/pending does not list.

set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}

# RECORD=1 renews runs/signoff.csv with the figures of these runs, for a
# change that moves them; the file is then committed with the change.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
  fi
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF|CHECK)' "$log" | tail -n 40
  tail -n 3 "$log"
}

# -----------------------------------------------------------------------------
# Layout of both levels
# -----------------------------------------------------------------------------

step build make THREADS="$threads" final-gcv_bank abstract-gcv_bank final-gcv_top

# -----------------------------------------------------------------------------
# Sign-off command, partition first
# -----------------------------------------------------------------------------

step signoff_gcv_bank signoff run signoff/gcv_bank.toml -j "$jobs" "${record[@]}"
step signoff_gcv_top signoff run signoff/gcv_top.toml -j "$jobs" "${record[@]}"

# -----------------------------------------------------------------------------
# Kit-update ECO and its sign-off, partition first
# -----------------------------------------------------------------------------

step build_kit make THREADS="$threads" kit-eco-gcv_bank kit-abstract-gcv_bank kit-eco-gcv_top kit-abstract-gcv_top
step signoff_gcv_bank_eco signoff run signoff/gcv_bank_eco.toml -j "$jobs" "${record[@]}"
step signoff_gcv_top_eco signoff run signoff/gcv_top_eco.toml -j "$jobs" "${record[@]}"

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------

step flat_timing make flat-timing
step layout_figures make layout-figures
step scan_shift make scan-shift
step reset_x make reset-x
step floorplan make check-floorplan
step kit_check make kit-check
step flat_timing_kit make flat-timing-kit
step layout_figures_kit make layout-figures-kit
step scan_shift_kit make scan-shift-kit

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
