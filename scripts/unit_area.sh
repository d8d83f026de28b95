#!/bin/bash
# ============================================================================
# unit_area.sh  Synthesized cell area of RTL units, one at a time
# ============================================================================
# usage: scripts/unit_area.sh [--rtl DIR] UNIT...
# Each unit is synthesized alone with its submodules, flattened and mapped
# against the slow Liberty, before scan flops are swapped in. Kit cells that
# the RTL instantiates are black boxes and are counted at their Liberty area.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
if [ "${1:-}" = --rtl ]; then
  rtl=$2
  shift 2
fi
[ $# -gt 0 ] || { echo "usage: unit_area.sh [--rtl DIR] UNIT..." >&2; exit 2; }

liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$liberty" ] || { echo "missing $liberty" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

printf '%-14s %12s %8s %8s %8s\n' unit area_um2 cells flops gates
for unit in "$@"; do
  files=$(ls "$rtl"/common/*.sv "$rtl"/top/*.sv "$rtl"/lane/*.sv | grep -v -e bank_ram.sv -e survivor_ram.sv -e bd_top.sv -e bd_lane.sv -e bank_slice.sv -e surv.sv | tr "\n" " ")
  yosys -q -l "$work/$unit.log" -p "
    read_slang $root/scripts/unit_area_cells.sv $files --top $unit
    hierarchy -top $unit
    synth -top $unit -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty
    opt_clean
    tee -q -o $work/$unit.stat stat -liberty $liberty
  " > /dev/null || { echo "synthesis of $unit failed" >&2; tail -5 "$work/$unit.log" >&2; exit 1; }
  area=$(sed -n "s/.*Chip area for module '\\\\$unit': \([0-9.]*\).*/\1/p" "$work/$unit.stat")
  cells=$(awk '$NF == "cells" { print $1; exit }' "$work/$unit.stat")
  flops=$(awk '$NF ~ /^sg13g2_s?df/ { n += $1 } END { print n + 0 }' "$work/$unit.stat")
  gates=$(awk '$NF ~ /^sg13g2_.*lgcp/ { n += $1 } END { print n + 0 }' "$work/$unit.stat")
  [ -n "$area" ] && [ -n "$cells" ] || { echo "no area for $unit in its report" >&2; exit 1; }
  printf '%-14s %12.0f %8s %8s %8s\n' "$unit" "$area" "$cells" "$flops" "$gates"
done
