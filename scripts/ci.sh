#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Landing checks of both levels
# -----------------------------------------------------------------------------
# Each step runs whether or not an earlier one failed, so that one landing
# shows every miss. A step fails on a non-zero exit; sign-off runs exit
# non-zero only on a failure that signoff/pending does not list.

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()
threads=${THREADS:-8}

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
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF|LOCK)' "$log" | tail -n 20
  tail -n 5 "$log"
}

# -----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants on the RTL
# -----------------------------------------------------------------------------

# These need only the sources, so they run beside the layout steps, whose
# results they do not read. Their verdicts are collected at the end.
function_checks() {
  for level in gcv_bank gcv_top; do
    step "function_$level" signoff run "signoff/$level.toml" -j 6 \
      --only lock,design,bench,coverage,mutants --out "$out/signoff_function_$level"
  done
  echo "$passed $failed ${failures[*]}" > "$out/function.result"
}
rm -f "$out/function.result"
function_checks > "$out/function.log" 2>&1 &
function_job=$!

# -----------------------------------------------------------------------------
# Partition: flow to routing, then its layout and timing checks
# -----------------------------------------------------------------------------

step flow_gcv_bank make THREADS="$threads" final-gcv_bank build/flow/gcv_bank/placed.def
step early_gcv_bank signoff run signoff/gcv_bank.toml -j 6 \
  --early build/flow/gcv_bank/placed.def --out "$out/signoff_early_gcv_bank"
step layout_gcv_bank signoff run signoff/gcv_bank.toml -j 6 \
  --only placement,macros,grid,routing,slack --out "$out/signoff_layout_gcv_bank"

# -----------------------------------------------------------------------------
# Top level: flow to routing with the partition's views, then its checks
# -----------------------------------------------------------------------------

step flow_gcv_top make THREADS="$threads" abstract-gcv_bank final-gcv_top build/flow/gcv_top/placed.def
step early_gcv_top signoff run signoff/gcv_top.toml -j 6 \
  --early build/flow/gcv_top/placed.def --out "$out/signoff_early_gcv_top"
step layout_gcv_top signoff run signoff/gcv_top.toml -j 6 \
  --only placement,macros,grid,routing,slack --out "$out/signoff_layout_gcv_top"

# -----------------------------------------------------------------------------
# Floorplan and scan targets, and equivalence of the last netlists
# -----------------------------------------------------------------------------

step floorplan make check-floorplan
step floorplan_case make check-floorplan-case

# The kit-update ECO itself runs in make signoff. Here the kit check is
# seen to fail on a banned cell in use and on a moved macro.
step kit_check_case make kit-check-case

# -----------------------------------------------------------------------------
# Project sign-off scripts and their failing cases
# -----------------------------------------------------------------------------

step flat_timing make flat-timing
step flat_timing_case make flat-timing-case
step layout_figures make layout-figures
step layout_figures_case make layout-figures-case
step scan_shift make scan-shift
step scan_shift_case make scan-shift-case
step reset_x make reset-x
step reset_x_case make reset-x-case
step equiv_gcv_bank make equiv-gcv_bank
step equiv_gcv_top make equiv-gcv_top

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

wait $function_job
cat "$out/function.log"
if [ -s "$out/function.result" ]; then
  read -r function_passed function_failed function_failures < "$out/function.result"
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
  failures+=($function_failures)
else
  failed=$((failed + 1))
  failures+=(function_checks)
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
