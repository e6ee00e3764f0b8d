#!/bin/sh
# Lane unit test: write the cases with the reference model, build the bench in Verilator, run it.
# Usage: run.sh [WORK_FOLDER] [SEED] [REPEAT]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/unit/lanes}
seed=${2:-1}
repeat=${3:-1}
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$work"
python3 "$here/gen_cases.py" "$work/cases" --seed "$seed" --repeat "$repeat"

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_lanes \
  -Mdir "$work/obj" -o tb_lanes \
  "$rtl/ipr_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$rtl/ipr_clock_gate.sv" \
  "$rtl/ipr_smooth_weight.sv" \
  "$rtl/ipr_lane.sv" \
  "$rtl/ipr_lanes.sv" \
  "$rtl/ipr_edge_select.sv" \
  "$here/tb_lanes.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/tb_lanes" +cases="$work/cases" +resets=4 +verilator+seed+"$seed"
