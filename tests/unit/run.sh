#!/bin/bash
# Build and run the unit testbenches in the simulator; exits 1 if any fails or cannot run.
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$repo/build/unit}
mkdir -p "$out"
failed=0

run() {
  local name=$1
  local top=$2
  shift 2
  local dir="$out/$name"
  rm -rf "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir" -o sim \
      --top-module "$top" "$@" > "$dir.build.log" 2>&1; then
    echo "FAIL $name (build, see $dir.build.log)"
    failed=1
    return
  fi
  if "$dir/sim" > "$dir.log" 2>&1 && grep -q '^PASS' "$dir.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $dir.log)"
    failed=1
  fi
}

# RTL folder, by default the frozen RTL
rtl=$(cd "${RTL_DIR:-$repo/rtl}" 2>/dev/null && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-}"; exit 1; }
export RTL_DIR=$rtl
tests=$repo/tests/unit
gate="$rtl/ipr_clock_gate.sv $repo/tb/cells/ICGx1_ASAP7_75t_R.v"

run in_port_8 tb_in_port -GDEPTH=8 $gate $rtl/ipr_fifo.sv $rtl/ipr_in_port.sv $tests/ports/tb_in_port.sv
run in_port_4 tb_in_port -GDEPTH=4 $gate $rtl/ipr_fifo.sv $rtl/ipr_in_port.sv $tests/ports/tb_in_port.sv
run out_if_recon tb_out_if -GSKID=2 -GLAG=2 $gate $rtl/ipr_fifo.sv $rtl/ipr_out_if.sv \
  $tests/ports/tb_out_if.sv
run out_if_edge tb_out_if -GSKID=1 -GLAG=1 $gate $rtl/ipr_fifo.sv $rtl/ipr_out_if.sv \
  $tests/ports/tb_out_if.sv
run recon tb_recon $rtl/ipr_pkg.sv $gate $rtl/ipr_fifo.sv $rtl/ipr_recon.sv $tests/ports/tb_recon.sv
run ctrl tb_ctrl $rtl/ipr_pkg.sv $gate $rtl/ipr_ctrl.sv $tests/ctrl/tb_ctrl.sv

# Units with a script of their own
unit() {
  local name=$1
  shift
  if [ ! -f "$tests/$name/run.sh" ]; then
    echo "SKIP $name (no testbench in this checkout)"
    return
  fi
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    tail -5 "$out/$name.log"
    echo "FAIL $name (see $out/$name.log)"
    failed=1
  fi
}

unit lanes sh "$tests/lanes/run.sh" "$out/lanes"
unit cfl sh "$tests/cfl/run.sh" "$out/cfl"
unit nbr_store env BUILD_DIR="$out/nbr_store" sh "$tests/nbr_store/run.sh"
unit edge env EDGE_WORK="$out/edge" bash "$tests/edge/run.sh"

exit $failed
