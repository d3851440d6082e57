#!/bin/bash
# ------------------------------------------------------------------
# run.sh   ring node unit benches in Verilator
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
build=${RING_BUILD:-build/ring}
mkdir -p "$build"
status=0

# bench name, top module, file list
for bench in "node tb_czt_ring_node ${RING_LIST:-tb/units/ring/ring.f}" "sync tb_czt_sync tb/units/ring/sync.f"; do
  set -- $bench
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-SYNCASYNCNET \
       --top-module "$2" -f "$3" --Mdir "$build/obj_$1" -o "tb_$1" > "$build/build_$1.log" 2>&1; then
    echo "$1: build failed, see $build/build_$1.log"
    status=1
    continue
  fi
  if ! "$build/obj_$1/tb_$1" > "$build/run_$1.log" 2>&1; then
    status=1
  fi
  grep -E "^(pass|fail|FAIL|     )|^[a-z ]+: [0-9]+ passed" "$build/run_$1.log"
  if ! grep -qE "^[a-z ]+: [0-9]+ passed, 0 failed" "$build/run_$1.log"; then
    status=1
  fi
done
exit $status
