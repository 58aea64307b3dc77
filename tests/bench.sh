#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench.sh  Build and run the top-level testbench in both simulators
# -----------------------------------------------------------------------------
#
# Usage: tests/bench.sh [--sim verilator|simulator|both] [--rtl-list FILE] [--no-build]
#                       [--seed N] [+PLUSARG ...] [RUN ...]

set -u
cd "$(dirname "$0")/.."

simulators=both
rtl_list=
selected=()
extra_plusargs=()
rebuild=1
seed=
while [ $# -gt 0 ]; do
  case "$1" in
    --sim)      simulators=$2; shift 2 ;;
    --rtl-list) rtl_list=$2; shift 2 ;;
    --no-build) rebuild=0; shift ;;
    --seed)     seed=$2; shift 2 ;;
    +*)         extra_plusargs+=("$1"); shift ;;
    *)          selected+=("$1"); shift ;;
  esac
done

# ============================================================================
# Runs
# ============================================================================

period_ns=0.7407
declare -A runs=(
  [workload]="+test=workload"
  [random]="+test=random +seed=2"
  [misses]="+test=misses +seed=3"
  [victim_ends]="+test=victim_ends +seed=4"
  [notices]="+test=notices +seed=5"
  [errors]="+test=errors +seed=6"
  [backpressure]="+test=backpressure +seed=7"
  [ring]="+test=ring +seed=8"
  [reset_core]="+test=reset_core +seed=9"
  [reset_ring]="+test=reset_ring +seed=10"
  [reset_both]="+test=reset_both +seed=11 +verilator+rand+reset+2"
  [reset_sweep]="+test=reset_sweep +seed=12"
  [checker_fault]="+test=workload +beats=256 +inject_checker_fault"
)
order=(workload random misses victim_ends notices errors backpressure ring reset_core reset_ring reset_both reset_sweep checker_fault)
[ ${#selected[@]} -gt 0 ] && order=("${selected[@]}")
if [ -n "$seed" ]; then
  for name in "${!runs[@]}"; do
    runs[$name]="$(echo "${runs[$name]}" | sed 's/ *+seed=[0-9]*//') +seed=$seed"
  done
fi

# ============================================================================
# File list
# ============================================================================

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"
files=$build/files.f
if [ -n "$rtl_list" ]; then
  cp "$rtl_list" "$files"
else
  {
    echo rtl/gcv_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/gcv_pkg.sv$'
    ls rtl/macros/*.v
  } > "$files"
fi
cat tests/bench_files.f >> "$files"

status=0
summary=()

# ============================================================================
# Verilator
# ============================================================================

run_verilator() {
  local folder=$build/verilator
  if [ $rebuild = 1 ]; then
    rm -rf "$folder"
  fi
  mkdir -p "$folder"
  if [ ! -x "$folder/obj/bench" ] && ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique \
       --top-module gcv_tb --Mdir "$folder/obj" -o bench -f "$files" > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    summary+=("verilator build FAIL")
    status=1
    return
  fi
  for name in "${order[@]}"; do
    local log=$folder/$name.log
    local start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$folder/obj/bench" +verilator+seed+1 ${runs[$name]} "${extra_plusargs[@]}" +period_ns=$period_ns > "$log" 2>&1
    local seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge verilator "$name" "$log" "$seconds"
  done
}

# ============================================================================
# Simulator
# ============================================================================

# The project's simulator is started through its script in tools/, or the one
# that BENCH_SIMULATOR names, as SCRIPT FILES.f TOP SEED START +PLUSARG ...,
# where START is zero or random.
run_simulator() {
  local folder=$build/simulator
  local script=${BENCH_SIMULATOR:-tools/bench_sim.sh}
  mkdir -p "$folder"
  if [ ! -x "$script" ]; then
    echo "no simulator script at $script"
    summary+=("simulator      FAIL     no script at $script")
    status=1
    return
  fi
  for name in "${order[@]}"; do
    local log=$folder/$name.log
    local run_seed=$(echo "${runs[$name]}" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    local start=zero
    case "${runs[$name]}" in
      *rand+reset*) start=random ;;
    esac
    local began=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$script" "$files" gcv_tb "${run_seed:-1}" $start ${runs[$name]} "${extra_plusargs[@]}" \
      +period_ns=$period_ns > "$log" 2>&1
    local seconds=$(echo "$(date +%s.%N) - $began" | bc)
    judge simulator "$name" "$log" "$seconds"
  done
}

# ============================================================================
# Verdict
# ============================================================================

# The deliberate checker fault must end in BENCH FAIL
judge() {
  local simulator=$1 name=$2 log=$3 seconds=$4
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  local verdict=FAIL
  if [ "$name" = checker_fault ]; then
    grep -q 'BENCH FAIL' "$log" && verdict=PASS
  elif [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  fi
  [ $verdict = PASS ] || status=1
  summary+=("$(printf '%-10s %-14s %-5s %6.1f s  %s' "$simulator" "$name" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$log" | grep -v -e ' cycles ' | cut -d' ' -f2- | tr '\n' ' ')")")
}

case "$simulators" in
  verilator) run_verilator ;;
  simulator) run_simulator ;;
  *)         run_verilator; run_simulator ;;
esac

printf '%s\n' "${summary[@]}"
exit $status
