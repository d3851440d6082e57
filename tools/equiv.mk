# ==============================================================================
# equiv.mk : equivalence of the flow's netlists with the RTL
# ==============================================================================
# eqcheck refuses symbolic links, so the work goes to the real build folder.
EQUIV_DIR     ?= $(realpath $(dir $(realpath $(FLOW_DIR))))/equiv
EQUIV_RTL     ?= .
EQUIV_THREADS ?= 6
EQUIV_BUDGET  ?= 1200
EQUIV_STAGES  ?= $(FLOW_DIR)/reports/stages

equiv_cmd = python3 tools/equiv.py --netlist $(1) --work $(EQUIV_DIR)/$(2) --stages $(EQUIV_STAGES) \
            --rtl-root $(EQUIV_RTL) --design $(EQUIV_RTL)/$(DESIGN) \
            --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(3)

.PHONY: equiv equiv_synth equiv_now equiv_synth_now equiv_check_cases

# Routed netlist, scan_en held at 0 and scan_out left off both sides
equiv: final
	$(call equiv_cmd,$(FLOW_DIR)/final.v,final,--scan)

# Netlist before scan
equiv_synth: synth
	$(call equiv_cmd,$(FLOW_DIR)/synth.v,synth)

# The netlists as they lie, without bringing the flow up to date
equiv_now:
	$(call equiv_cmd,$(FLOW_DIR)/final.v,final,--scan)

equiv_synth_now:
	$(call equiv_cmd,$(FLOW_DIR)/synth.v,synth)

# One gate of the routed netlist changed: the proof has to find a difference.
equiv_check_cases:
	$(call equiv_cmd,$(FLOW_DIR)/final.v,final_mutant,--scan --mutate); test $$? -eq 1
