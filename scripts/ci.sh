#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Landing checks of both levels
# -----------------------------------------------------------------------------
# Each step runs whether or not another failed, so that one landing shows
# every miss. A step fails on a non-zero exit; sign-off runs exit non-zero
# only on a failure that signoff/pending does not list.
#
# Steps run side by side in lanes, each lane one step after another. Only
# one lane at a time calls make on the layout targets: every make that
# reaches a content stamp rewrites it, and two doing so at once can fail.
# The other lanes call targets without such prerequisites, or the sign-off
# command, which only reads the layouts.

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.report

# The flow's thread count enters its content stamps, and the router's
# result depends on it
threads=${THREADS:-8}

# -----------------------------------------------------------------------------
# Steps and lanes
# -----------------------------------------------------------------------------

niceness=0
side_by_side=1
lanes=()
running=

# One step: its log, its verdict file, and its report printed whole
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  local status=0
  echo "FAIL $start -" > "$out/$name.status"
  printf '%5d s  start %s\n' "$start" "$name"
  nice -n "$niceness" "$@" > "$log" 2>&1 &
  running=$!
  wait "$running" || status=$?
  running=
  local seconds=$((SECONDS - start))
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  echo "$verdict $start $seconds" > "$out/$name.status"
  {
    echo "=== $name: $*"
    if [ "$verdict" = PASS ]; then
      echo "PASS  $name ($seconds s)"
    else
      echo "FAIL  $name ($seconds s), last lines of $log:"
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|LOCK)' "$log" | tail -n 20
    tail -n 5 "$log"
  } > "$out/$name.report"
  flock "$out/print.lock" cat "$out/$name.report"
  return "$status"
}

# A lane beside the main line at the given niceness. After a failed flow
# the lanes run one after another instead, because the next make on the
# layout targets builds that flow again.
lane() {
  local niceness=$1
  shift
  ( "$@" ) &
  lanes+=($!)
  [ "$side_by_side" = 1 ] || wait $!
}

# Cancelled landing: every lane and the step that each runs. Steps run in
# the background and are waited for, so that this is not held up until the
# step on the main line ends.
stop() {
  local pid
  for pid in "${lanes[@]}"; do
    kill -TERM $(pgrep -P "$pid") "$pid" 2> /dev/null
  done
  [ -z "$running" ] || kill -TERM "$running" 2> /dev/null
  exit 130
}
trap stop INT TERM

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants on the RTL
function_checks() {
  step function_gcv_bank signoff run signoff/gcv_bank.toml -j 6 \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_function_gcv_bank"
  step function_gcv_top signoff run signoff/gcv_top.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_function_gcv_top"
}

# Checks of the sources and of committed cases
source_checks() {
  step reset_x make reset-x
  step reset_x_case make reset-x-case
  step floorplan_case make check-floorplan-case
  step bench_two_lanes make bench-two-lanes
  step bench_clock_cases make bench-clock-cases
}

# Project sign-off scripts on both final layouts, and their failing cases.
# The kit check is seen to fail on a banned cell in use and on a moved
# macro; the kit-update ECO itself runs in make signoff.
project_checks() {
  step flat_timing make flat-timing FLAT_THREADS=4
  step flat_timing_case make flat-timing-case FLAT_THREADS=4
  step scan_shift make scan-shift
  step scan_shift_case make scan-shift-case
  step layout_figures make layout-figures
  step layout_figures_case make layout-figures-case
  step kit_check_case make kit-check-case
}

# Targets that reach the layout stamps, after both flows
layout_targets() {
  step floorplan make check-floorplan
  step equiv_gcv_bank make equiv-gcv_bank EQUIV_THREADS=4
  step equiv_gcv_top make equiv-gcv_top EQUIV_THREADS=4
}

# -----------------------------------------------------------------------------
# Partition flow, with the function checks beside it
# -----------------------------------------------------------------------------

lane 5 function_checks
lane 5 source_checks

step flow_gcv_bank make THREADS="$threads" final-gcv_bank build/flow/gcv_bank/placed.def \
  || side_by_side=0

# -----------------------------------------------------------------------------
# Top-level flow, with the partition's sign-off runs beside it
# -----------------------------------------------------------------------------

# The top's flow reads only the partition's views, which it builds first
lane 5 step early_gcv_bank signoff run signoff/gcv_bank.toml -j 2 \
  --early build/flow/gcv_bank/placed.def --out "$out/signoff_early_gcv_bank"
lane 5 step layout_gcv_bank signoff run signoff/gcv_bank.toml -j 4 \
  --only placement,macros,grid,routing,slack --out "$out/signoff_layout_gcv_bank"

side_by_side=1
step flow_gcv_top make THREADS="$threads" abstract-gcv_bank final-gcv_top build/flow/gcv_top/placed.def \
  || side_by_side=0

# -----------------------------------------------------------------------------
# Checks of the top level and of both final layouts
# -----------------------------------------------------------------------------

# The routing check goes through the layout in strips, one after another,
# and is the longest step, so it has a run of its own. Both runs end the
# landing and keep full priority.
lane 0 step routing_gcv_top signoff run signoff/gcv_top.toml -j 4 \
  --only routing --out "$out/signoff_routing_gcv_top"
lane 0 step layout_gcv_top signoff run signoff/gcv_top.toml -j 6 \
  --only placement,macros,grid,slack --out "$out/signoff_layout_gcv_top"
lane 5 step early_gcv_top signoff run signoff/gcv_top.toml -j 2 \
  --early build/flow/gcv_top/placed.def --out "$out/signoff_early_gcv_top"
lane 5 project_checks
lane 5 layout_targets

wait

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

passed=0
failed=0
failures=()

echo
echo "Steps by start, in seconds from the start of the landing:"
while read -r verdict start seconds name; do
  printf '%-4s  %-20s start %5s  length %5s\n' "$verdict" "$name" "$start" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < <(for file in "$out"/*.status; do
           [ -f "$file" ] && echo "$(cat "$file") $(basename "$file" .status)"
         done | sort -n -k 2,2)
echo "Wall time: $SECONDS s"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
