#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Whole sign-off of both levels
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS first. The sign-off command then runs whole
# on the partition and on the top, and the kit-update ECO is taken on both
# signed-off layouts, with its own sign-off runs. The project's own checks
# of both sets of layouts run beside them. Every step runs whether or not
# an earlier one failed. A sign-off run exits non-zero only on a failure
# that signoff/pending does not list.

set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.report
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}

# RECORD=1 renews runs/signoff.csv with the figures of these runs, for a
# change that moves them; the file is then committed with the change.
# RELEASE=1 applies the release bars, under which an open item fails. The
# sign-off command compares a release's figures with the record and will
# not write the record in the same run, so with both set each level first
# renews its figures in a partial run of the checks that give them, and
# then runs whole under the release bars.
record=${RECORD:-0}
release=${RELEASE:-0}
record_checks=bench,size,placement,routing,power,slack,constrained,exceptions
run_flags=()
if [ "$release" = 1 ]; then
  run_flags=(--release)
elif [ "$record" = 1 ]; then
  run_flags=(--record)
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
# Sign-off runs
# -----------------------------------------------------------------------------

# The record's partial run of a level. The top's power counts each
# partition at the figure of the partition's own report, so the top's
# record runs once that report is written. The record and levels checks of
# a whole run read their files at its end, so the top's whole run starts
# beside its record run.
record_run() {
  [ "$record" = 1 ] && [ "$release" = 1 ] || return 0
  step "record_$1" signoff run "signoff/$1.toml" -j 4 --record --only "$record_checks" \
    --out "build/signoff_record/$1"
}

# The signed-off layouts and the kit-update ECO run as two chains side by
# side, each holding one whole sign-off run at a time, partition first.
# A top's whole run holds about 20 GB, so the two tops take turns under a
# lock: two at once, with their record runs, filled 47 GB and the kernel
# stopped one.
signed_off_chain() {
  record_run gcv_bank
  step signoff_gcv_bank signoff run signoff/gcv_bank.toml -j "$jobs" "${run_flags[@]}"
  exec 9> "$out/top.lock"
  flock 9
  record_run gcv_top &
  step signoff_gcv_top signoff run signoff/gcv_top.toml -j "$jobs" "${run_flags[@]}"
  wait
  flock -u 9
  step clock_slew_signoff make clock-slew-signoff
}

eco_chain() {
  step build_kit make THREADS="$threads" kit-eco-gcv_bank kit-abstract-gcv_bank kit-eco-gcv_top \
    kit-abstract-gcv_top
  record_run gcv_bank_eco
  step signoff_gcv_bank_eco signoff run signoff/gcv_bank_eco.toml -j "$jobs" "${run_flags[@]}"
  exec 9> "$out/top.lock"
  flock 9
  record_run gcv_top_eco &
  step signoff_gcv_top_eco signoff run signoff/gcv_top_eco.toml -j "$jobs" "${run_flags[@]}"
  wait
  flock -u 9
  step clock_slew_signoff_kit make clock-slew-signoff CLOCK_SLEW_TOP_RUN=build/signoff/gcv_top_eco \
    CLOCK_SLEW_BANK_RUN=build/signoff/gcv_bank_eco CLOCK_SLEW_OUT=build/flow/clock_slew_kit
}

# The clock slew on the sign-off command's extraction reads the netlists
# and parasitics that each level's whole run leaves, so it follows the top's
# run in each chain.

# The project's own checks of both sets of layouts, beside the sign-off runs
project_chain() {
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

signed_off_chain &
first=$!
eco_chain &
second=$!
project_chain &
third=$!
wait "$first" "$second" "$third"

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
