#!/usr/bin/env bash
# Edge unit testbench: write the cases, build the simulation and run it
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${EDGE_WORK:-$root/build/unit/edge}"
count="${EDGE_CASES:-600}"
seed="${EDGE_SEED:-1}"
rtl="${RTL_DIR:-$root/rtl}"

mkdir -p "$work"
python3 "$here/gen_cases.py" --out "$work/cases" --count "$count" --seed "$seed"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module edge_tb -Mdir "$work/obj" -o edge_tb \
  "$rtl/ipr_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" "$rtl/ipr_clock_gate.sv" \
  "$rtl/ipr_edge_select.sv" "$rtl/ipr_edge_mode.sv" "$rtl/ipr_edge_filter.sv" \
  "$rtl/ipr_edge_upsample.sv" "$rtl/ipr_edge_dc.sv" "$rtl/ipr_edge.sv" \
  "$here/edge_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

# The bench has a watchdog of its own; the time limit also covers a simulator that stops
# advancing.
timeout "${EDGE_TIMEOUT:-300}" "$work/obj/edge_tb" +cases="$work/cases" ${EDGE_VERBOSE:+\+verbose} \
  | tee "$work/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$work/run.log"
