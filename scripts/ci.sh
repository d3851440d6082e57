#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   every check of a landing, with a closing count
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
out=build/ci
mkdir -p "$out"

# A step passes on exit 0. A step named in signoff/pending that fails is
# counted as a listed miss and does not fail the landing.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif grep -q "^czt_engine-$name " signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    echo "LISTED $name ($((SECONDS - start)) s): $(grep "^czt_engine-$name " signoff/pending)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 8 "$out/$name.log"
}


# Model and vectors
step model_tests python3 -m unittest discover -s model
step vectors python3 model/gen_vectors.py --check

# Own checks on bad inputs
step check_cases make -s check_cases
step check_script_cases make -s check_script_cases
step reset_x_cases make -s reset_x_cases

# Unit benches of the data path and the ring node
step unit_benches python3 tb/units/run_units.py --build build/units
step unit_bench_cases python3 tb/units/run_units.py --build build/units --cases
step ring_benches bash tb/units/ring/run.sh

# White-box counts of the RTL, and each on its mutant
step bench_probes make -s bench_probes
step bench_probes_mutants make -s bench_probes_mutants

# Power window against the workload's TLAST times, and on its bad inputs
step power_window make -s power_window
step power_window_cases make -s power_window_cases
step power_sources_cases make -s power_sources_cases
step sram_estimate_cases make -s sram_estimate_cases

# Flow at full size through detailed routing
step flow make -s final
step check_stitch_cases make -s check_stitch_cases
step gds make -s gds
step extract make -s extract
step clock_arrivals make -s clock_arrivals

# Sources, bench, coverage and mutants, and the goals, whose die area needs
# the placed layout
step signoff_function signoff run signoff/czt_engine.toml -j 6 \
  --only lock,design,bench,coverage,mutants,placement,goals --out build/signoff_ci/function
step check_floorplan make -s check_floorplan
step removed_registers make -s removed_registers
step stage_balance make -s stage_balance
step check_layout make -s check_layout
step check_layout_cases make -s check_layout_cases
step area_breakdown_cases make -s area_breakdown_cases
step check_radar_resets make -s check_radar_resets
step check_radar_resets_routed make -s check_radar_resets RESET_NETLIST=build/flow/final.v
step check_power_sources make -s check_power_sources
step reset_x_check make -s reset_x_check NETLIST=build/flow/final.v WORK=build/flow/reset_x
step flow_power make -s flow_power STAGE=final
step flow_power_cases make -s flow_power_cases
step signoff_early signoff run signoff/czt_engine.toml --early build/flow/detailed_place.def \
  --out build/signoff_ci/early

# Equivalence of the last netlist with the RTL
step equivalence make -s equiv

# The R7 ECO on the base just built: patched benches, the derived difference
# and its bad case, the metal-only stage, its masks, and the proof of the
# ECO'd netlist against the patched RTL
step eco_benches make -s eco_ring_bench eco_probes
step eco_difference make -s eco_difference
step eco_difference_cases make -s eco_difference_cases
step metal_eco make -s metal_eco
step release_defs make -s release_defs
step release_defs_cases make -s release_defs_cases
step eco_layers make -s eco_layers
step signoff_eco signoff run signoff/czt_engine_eco.toml -j 6 --only lock,design,bench,frozen \
  --out build/signoff_ci/eco
step layer_difference_cases make -s layer_difference_cases
step eco_equivalence make -s eco_equiv_routed
step eco_equivalence_cases make -s eco_equiv_routed_cases

# The four-lane level: R7 in its own copies, its activity bench, its flow
# through detailed routing with the checks, the sign-off command's function
# checks with its coverage and mutants, and the proof of its routed netlist
# make ci exports the eight-lane FLOW_DIR, so the level names its own folder
L4="LEVEL=czt_engine_l4 FLOW_DIR=build/flow_l4"
step l4_level_copies make -s level_copies
step l4_level_copies_cases make -s level_copies_cases
step l4_ring_bench make -s ring_bench_l4_cases
step l4_bench_probes make -s bench_probes_l4
step l4_bench_probes_mutants make -s bench_probes_l4_mutants
step l4_power_window make -s power_window $L4
step l4_flow make -s final $L4
step l4_gds make -s gds $L4
step l4_extract make -s extract $L4
step l4_clock_arrivals make -s clock_arrivals $L4
step l4_clock_arrivals_cases make -s clock_arrivals_cases $L4
step l4_signoff_function signoff run signoff/czt_engine_l4.toml -j 6 \
  --only lock,design,bench,coverage,mutants,placement,goals --out build/signoff_ci/l4_function
step l4_check_floorplan make -s check_floorplan $L4
step l4_floorplan_small_case make -s floorplan_small_case $L4
step l4_stage_balance make -s stage_balance $L4
step l4_check_layout make -s check_layout $L4
step l4_check_scan_hops make -s check_scan_hops $L4
step l4_check_scan_hops_cases make -s check_scan_hops_cases $L4
step l4_reset_x_check make -s reset_x_check $L4 NETLIST=build/flow_l4/final.v WORK=build/flow_l4/reset_x
step l4_reset_x_top_cases make -s reset_x_top_cases
step l4_removed_registers make -s removed_registers $L4
step l4_check_radar_resets_routed make -s check_radar_resets $L4 RESET_NETLIST=build/flow_l4/final.v
step l4_check_power_sources make -s check_power_sources $L4
step l4_signoff_early signoff run signoff/czt_engine_l4.toml --early build/flow_l4/detailed_place.def \
  --out build/signoff_ci/l4_early
step l4_equivalence make -s equiv $L4
step l4_equivalence_cases make -s equiv_check_cases $L4

# Hand-off views of the four-lane level against its routed block
step l4_handoff make -s handoff $L4
step l4_check_views_cases make -s check_views_cases check_view_timing_cases $L4

echo
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
