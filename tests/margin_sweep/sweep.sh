#!/bin/bash
# Stream capacity margin sweep
#
# Builds the block's bench once for each DRAIN_AHEAD value, with two probe
# runs added, in a scratch copy of rtl/ and tb/, and prints throughput with
# random line addresses and L2 lines written for stores over a pool.
#
#   tests/margin_sweep/sweep.sh WORK "4 8 14" "1 2 3" "48 96 160"
set -euo pipefail

work=${1:?work folder}
values=${2:-"4 8 12 14 16"}
seeds=${3:-"1 2 3"}
pools=${4:-"48 96 160"}
root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${JOBS:-4}

mkdir -p "$work"
for value in $values; do
  src=$work/da$value
  rm -rf "$src"
  mkdir -p "$src"
  cp -r "$root/rtl" "$root/tb" "$src/"
  cp "$root/tests/margin_sweep/probes.svh" "$src/tb/"

  # set the margin and add the probe runs
  sed -i "s/localparam DRAIN_AHEAD = [0-9]*;/localparam DRAIN_AHEAD = $value;/" "$src/rtl/wcb_slice_ctrl.v"
  grep -q "localparam DRAIN_AHEAD = $value;" "$src/rtl/wcb_slice_ctrl.v" || { echo "FAIL DRAIN_AHEAD not found"; exit 1; }
  sed -i 's/`include "wcb_tb_tests.svh"/&\n  `include "probes.svh"/' "$src/tb/wcb_tb.sv"
  sed -i 's/      "workload": test_workload();/&\n      "random_lines": probe_random_lines();\n      "pool": probe_pool();/' "$src/tb/wcb_tb.sv"
  grep -q probe_pool "$src/tb/wcb_tb.sv" || { echo "FAIL probe runs not added"; exit 1; }

  # build
  echo "sweep: building DRAIN_AHEAD $value"
  (cd "$src" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir obj --cc --main --exe --prefix Vbench \
    --top-module wcb_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
    "$root/tests/margin_sweep/cells.v" "$root/macros/fakeregfile_64x64.v" rtl/*.v \
    tb/wcb_tb_pkg.sv tb/wcb_ref.sv tb/wcb_l2.sv tb/wcb_tb.sv >build.log 2>&1 \
    && make -s -C obj -f Vbench.mk -j "$jobs" OPT_FAST=-O1 >>build.log 2>&1) \
    || { echo "FAIL build of DRAIN_AHEAD $value, log $src/build.log"; exit 1; }
done

# run the probes, a few at a time
run() {
  local value=$1 name=$2
  shift 2
  "$work/da$value/obj/bench" +verilator+seed+1 "$@" +period_ns=1.06667 >"$work/da$value/$name.log" 2>&1 || true
}
for value in $values; do
  for seed in $seeds; do
    run "$value" "random_$seed" +test=random_lines +seed="$seed" &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
  done
  for pool in $pools; do
    run "$value" "pool_$pool" +test=pool +pool="$pool" +seed=1 &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
  done
done
wait

# report
status=0
for value in $values; do
  for log in "$work/da$value"/random_*.log "$work/da$value"/pool_*.log; do
    line=$(grep -h "^SWEEP" "$log" || true)
    if [ -z "$line" ] || ! grep -q "BENCH PASS" "$log"; then
      echo "FAIL DRAIN_AHEAD $value: $(basename "$log") gave no result or failed"
      status=1
    else
      echo "DRAIN_AHEAD $value $(basename "$log" .log): ${line#SWEEP }"
    fi
  done
done
exit $status
