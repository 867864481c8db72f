#!/bin/sh
# Bench of one RTL copy, outside sign-off
set -eu

# arguments: RTL_DIR TB_DIR WORK_DIR PLUSARG...
if [ $# -lt 3 ]; then
  echo "usage: eco/bench_case.sh RTL_DIR TB_DIR WORK_DIR [PLUSARG...]" >&2
  exit 2
fi
rtl=$1
tb=$2
work=$3
shift 3
for tool in verilator make; do
  command -v $tool >/dev/null || { echo "FAIL $tool is not on PATH"; exit 1; }
done
for dir in "$rtl" "$tb"; do
  [ -d "$dir" ] || { echo "FAIL $dir is missing"; exit 1; }
done
mkdir -p "$work"

# build the top's bench with the kit cells it needs
echo "bench_case: RTL from $rtl, bench from $tb, work in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module wcb_tb --Mdir "$work/obj" -o bench -I"$tb" \
  macros/fakeregfile_64x64.v tb/wcb_tb_cells.v eco/bench_cells.v "$rtl"/*.v \
  "$tb/wcb_tb_pkg.sv" "$tb/wcb_ref.sv" "$tb/wcb_l2.sv" "$tb/wcb_tb.sv" >"$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL bench did not build"; exit 1; }

# run, and pass only on a last line of BENCH PASS
echo "bench_case: run $*"
status=0
"$work/obj/bench" "$@" +period_ns=1.06667 >"$work/run.log" 2>&1 || status=$?
grep -E "BENCH FAIL|Assertion|\\\$error|^\[.*(done|ECO)" "$work/run.log" | head -n 40 || true
last=$(grep -v '^- ' "$work/run.log" | tail -n 1)
echo "bench_case: last line: $last"
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL bench run $*"
  exit 1
fi
echo "PASS bench run $*"
