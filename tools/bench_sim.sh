#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_sim.sh  Four-state simulator launch for the testbench
# -----------------------------------------------------------------------------
# Called as: bench_sim.sh FILES.f TOP SEED zero|random +PLUSARG ...

set -u
files=$1
top=$2
seed=$3
start=$4
shift 4

# Random two-state start of the design alone
extra=()
if [ "$start" = random ]; then
  extra=(--two-state=random:$seed --two-state-module gcv_top)
fi

exec poppy sim --timescale 1ns/1ps --threads 4 -f "$files" --top "$top" --seed "$seed" "${extra[@]}" "$@"
