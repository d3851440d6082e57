# ==============================================================================
# eco.mk : synthesis and activity bench of the ECO's patched RTL
# ==============================================================================
# Included by the Makefile, whose ECO section copies and patches the RTL
# (eco_rtl) and derives the logic difference. The folder and the base netlist
# are fixed once here, because the ECO stages keep their logs in ECO_DIR.
ECO_DIR  ?= $(FLOW_DIR)/../eco
ECO_BASE ?= $(FLOW_DIR)/final.v
ECO_DIR  := $(ECO_DIR)
ECO_BASE := $(ECO_BASE)

ECO_DESIGN     = $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_SYNTH_CMD  = gatesyn tools/synth.tcl $(ECO_DESIGN) $(FUNC_SDC) $(ECO_DIR)/synth.v $(ECO_DIR)/reports $(THREADS)
ECO_PROBE_BENCH = $(firstword $(wildcard $(ECO_DIR)/rtl/tb/czt_engine_probe_tb.sv) tb/czt_engine_probe_tb.sv)

.PHONY: eco_synth eco_probes eco_equiv eco_equiv_routed eco_equiv_routed_cases

# Reference netlist of the patched RTL, with the base's script and SDC
eco_synth: eco_rtl
	$(call stage,$(ECO_DIR)/synth.v,$(ECO_DESIGN) $(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(ECO_SYNTH_CMD),$(SYNTH_VERSION))

# The nine runs of the activity bench on the patched RTL and bench; the
# top-level bench is locked and always comes from tb/.
eco_probes: eco_rtl
	$(MAKE) -s bench_probes PROBES_WORK=$(ECO_DIR)/probes PROBES_RTL="$(ECO_RTL_FILES)" \
	    PROBES_BENCH="tb/czt_engine_tb.sv $(ECO_PROBE_BENCH)"

# The base netlist with the difference applied, proved against the patched
# RTL; scan_en is held at 0 and scan_out left off both sides.
eco_equiv: eco_apply
	python3 tools/equiv.py --netlist $(ECO_DIR)/applied.v --work $(EQUIV_DIR)/eco_applied --stages $(ECO_DIR)/reports/stages \
	    --rtl-root $(EQUIV_RTL) --design $(ECO_DESIGN) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --scan

# The ECO'd routed netlist, proved against the patched RTL in the same way
eco_equiv_routed: metal_eco
	python3 tools/equiv.py --netlist $(ECO_DIR)/final.v --work $(EQUIV_DIR)/eco_routed --stages $(ECO_DIR)/reports/stages \
	    --rtl-root $(EQUIV_RTL) --design $(ECO_DESIGN) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --scan

# The ECO'd netlist with the inverter that drives bank 2's new enable turned
# into a buffer must not pass. The tool finds no counterexample on this
# design within its budget and ends with no answer (exit 2), which counts
# as a failure; 300 s is enough to see that.
eco_equiv_routed_cases: metal_eco
	! python3 tools/equiv.py --netlist $(ECO_DIR)/final.v --work $(EQUIV_DIR)/eco_routed_mutant --stages $(ECO_DIR)/reports/stages \
	    --rtl-root $(EQUIV_RTL) --design $(ECO_DESIGN) --threads $(EQUIV_THREADS) --budget 300 --scan \
	    --mutate-driver r7_bank2_d > $(ECO_DIR)/logs/equiv_routed_mutant.out 2>&1
	! grep -q ': EQUIVALENT' $(ECO_DIR)/logs/equiv_routed_mutant.out
	@tail -n 1 $(ECO_DIR)/logs/equiv_routed_mutant.out
