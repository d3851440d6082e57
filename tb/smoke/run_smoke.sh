#!/bin/bash
# ------------------------------------------------------------------
# run_smoke.sh   build and run the smoke bench in Verilator
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl/smoke}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

cd "$root"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL ${EXTRA_INCLUDE:+-I$EXTRA_INCLUDE} \
  --top-module czt_smoke_tb --Mdir "$build/obj" -o smoke \
  tb/smoke/czt_smoke_tb.sv ${SOURCES:-rtl/*.sv} "${models[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/smoke" "$@" | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
