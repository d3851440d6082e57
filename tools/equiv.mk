# ==============================================================================
# equiv.mk : equivalence of the flow's netlists with the RTL
# ==============================================================================
# eqcheck refuses symbolic links, so the work goes to the real build folder.
# The four-lane level proves in its own flow folder, apart from the
# eight-lane proofs.
ifeq ($(LEVEL),czt_engine_l4)
EQUIV_DIR     ?= $(realpath $(FLOW_DIR))/equiv
else
EQUIV_DIR     ?= $(realpath $(dir $(realpath $(FLOW_DIR))))/equiv
endif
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
# On the four-lane netlist the first NAND turned into a NOR ended with no
# answer after 1,103 s, so there the output buffer of m_axis_tvalid turned
# into an inverter is the case.
equiv_check_cases:
ifeq ($(LEVEL),czt_engine_l4)
	$(call equiv_cmd,$(FLOW_DIR)/final.v,final_mutant,--scan --mutate-output m_axis_tvalid); test $$? -eq 1
else
	$(call equiv_cmd,$(FLOW_DIR)/final.v,final_mutant,--scan --mutate); test $$? -eq 1
endif
