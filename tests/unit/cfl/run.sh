#!/bin/sh
# CfL unit test: write the cases with the reference model, build the bench in Verilator, run each
# case without contention and with gaps, credit stalls and output stalls.
# Usage: run.sh [WORK_FOLDER] [SEED]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/unit/cfl}
seed=${2:-1}
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$work"
python3 "$here/gen_cases.py" "$work/cases" --seed "$seed"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
  --x-assign unique --x-initial unique --top-module tb_cfl \
  -Mdir "$work/obj" -o tb_cfl \
  "$rtl/ipr_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tb/models/fakeregfile_64x64.sv" \
  "$rtl/ipr_clock_gate.sv" \
  "$rtl/ipr_sram_cfl.sv" \
  "$rtl/ipr_cfl_capture.sv" \
  "$rtl/ipr_cfl_predict.sv" \
  "$rtl/ipr_cfl.sv" \
  "$here/tb_cfl.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

passed=0
failed=0
run() {
  if "$work/obj/tb_cfl" +stream="$work/cases/$1.hex" +name="$1$2" $3 \
      +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/$1$2.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^$1$2: " "$work/$1$2.log" || tail -5 "$work/$1$2.log"
}

run latency "" ""
for case in splits edges bits random reset order; do
  run "$case" "" ""
  run "$case" "-stalls" "+gap=30 +credit=60 +stall=30"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
