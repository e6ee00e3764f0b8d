#!/bin/sh
# Build and run the ipr_nbr_store unit testbench in Verilator; the exit code is the result
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/nbr_store}
seed=${SEED:-1}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module nbr_store_tb --Mdir "$build" -o nbr_store_tb \
  "$rtl/ipr_pkg.sv" \
  "$rtl/ipr_clock_gate.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$rtl/ipr_sram_line.sv" \
  "$rtl/ipr_nbr_store.sv" \
  "$root/tests/unit/nbr_store/nbr_store_tb.sv" > "$build/build.log"

"$build/nbr_store_tb" +verilator+seed+"$seed" +verilator+rand+reset+2
