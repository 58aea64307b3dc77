#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_sim.sh  Four-state simulator launch for the scan shift run
# -----------------------------------------------------------------------------
# Called as: scan_sim.sh FILES.f INCLUDE_DIR

set -u
files=$1
include_dir=$2

# Registers start unknown, so a stage that the pattern never reaches shows X
exec poppy sim --timescale 1ns/1ps --threads 4 -f "$files" +incdir+"$include_dir" --top scan_shift_tb
