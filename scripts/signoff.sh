#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Whole sign-off of both levels
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS first. The sign-off command then runs whole
# on the partition and on the top, and the kit-update ECO is taken on both
# signed-off layouts, with its own sign-off runs. The project's own checks
# follow on both sets of layouts. Every step runs whether or not an earlier
# one failed. A sign-off run exits non-zero only on a failure that
# signoff/pending does not list.

set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.report
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}

# RECORD=1 renews runs/signoff.csv with the figures of these runs, for a
# change that moves them; the file is then committed with the change.
run_flags=()
if [ "${RECORD:-0}" = 1 ]; then
  run_flags=(--record)
fi

# RELEASE=1 applies the sign-off command's release bars to every run: an
# item listed as open in signoff/pending then fails the run.
if [ "${RELEASE:-0}" = 1 ]; then
  run_flags+=(--release)
fi

# One step: its log, its verdict file, and its report printed whole. Every
# make runs under one lock, since two makes that reach the same content
# stamp at once can fail; the sign-off command only reads the layouts.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  local status=0
  if [ "$1" = make ]; then
    flock "$out/make.lock" "$@" > "$log" 2>&1 || status=$?
  else
    "$@" > "$log" 2>&1 || status=$?
  fi
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  echo "$verdict $((SECONDS - start))" > "$out/$name.status"
  {
    echo "=== $name: $*"
    if [ "$verdict" = PASS ]; then
      echo "PASS  $name ($((SECONDS - start)) s)"
    else
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|CHECK)' "$log" | tail -n 40
    tail -n 3 "$log"
  } > "$out/$name.report"
  flock "$out/print.lock" cat "$out/$name.report"
  return "$status"
}

# -----------------------------------------------------------------------------
# Layout of both levels
# -----------------------------------------------------------------------------

step build make THREADS="$threads" final-gcv_bank abstract-gcv_bank final-gcv_top

# -----------------------------------------------------------------------------
# Two chains side by side
# -----------------------------------------------------------------------------

# The signed-off layouts: the sign-off command, partition first, then the
# project's own checks of both layouts. The kit-update ECO: its layouts,
# then their sign-off, partition first. Each chain holds one sign-off run
# at a time, so at most two run at once, and most of a top run is one DRC
# process. In sequence the four runs took about six hours.
signed_off_chain() {
  step signoff_gcv_bank signoff run signoff/gcv_bank.toml -j "$jobs" "${run_flags[@]}"
  step signoff_gcv_top signoff run signoff/gcv_top.toml -j "$jobs" "${run_flags[@]}"
  step flat_timing make flat-timing
  step layout_figures make layout-figures
  step scan_shift make scan-shift
  step reset_x make reset-x
  step floorplan make check-floorplan
  until [ -f "$out/build_kit.status" ]; do
    sleep 60
  done
  step kit_check make kit-check
  step flat_timing_kit make flat-timing-kit
  step layout_figures_kit make layout-figures-kit
  step scan_shift_kit make scan-shift-kit
}

eco_chain() {
  step build_kit make THREADS="$threads" kit-eco-gcv_bank kit-abstract-gcv_bank kit-eco-gcv_top \
    kit-abstract-gcv_top
  step signoff_gcv_bank_eco signoff run signoff/gcv_bank_eco.toml -j "$jobs" "${run_flags[@]}"
  step signoff_gcv_top_eco signoff run signoff/gcv_top_eco.toml -j "$jobs" "${run_flags[@]}"
}

signed_off_chain &
first=$!
eco_chain &
second=$!
wait "$first" "$second"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

passed=0
failed=0
failures=()
for status_file in "$out"/*.status; do
  name=$(basename "$status_file" .status)
  read -r verdict seconds < "$status_file"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-24s %s %6d s\n' "$name" "$verdict" "$seconds"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
