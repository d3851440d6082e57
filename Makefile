# ==============================================================================
# Makefile : czt_engine implementation flow
# ==============================================================================

DESIGN   ?= design.json
FLOW_DIR ?= build/flow
THREADS  ?= 8
CPUS     ?= 0-7

FUNC_SDC  := constraints/czt_engine_func.sdc
SHIFT_SDC := constraints/czt_engine_shift.sdc
SETTINGS  := flow/settings.tcl
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Kit locations, where the shell does not give them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

export FLOW_DIR FLOW_HOME PDK_ROOT

include tools/flow.mk

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------
# $(call stage,OUTPUT,INPUTS,COMMAND,VERSION) runs COMMAND unless OUTPUT exists
# and the SHA-256 of the command line, the tool version and every input file
# matches the one stored beside OUTPUT. File dates are never looked at.
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@sum=$$( { echo "$(strip $(3)) $(strip $(4))"; cat $(2); } | sha256sum | cut -c 1-64 ); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	    echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    echo "$(notdir $(1)): running"; \
	    rm -f $(1).sha256; \
	    taskset -c $(CPUS) $(3) > $(FLOW_DIR)/logs/$(basename $(notdir $(1))).out 2>&1 \
	        || { tail -n 20 $(FLOW_DIR)/logs/$(basename $(notdir $(1))).out; exit 1; }; \
	    echo "$$sum" > $(1).sha256; \
	fi
endef

.PHONY: all synth synth_units floorplan place \
        floorplan_stage scan_swap macros pins pdn global_place detailed_place report_place \
        check_floorplan stage_balance check_cases picture clean

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth:
	$(call stage,$(FLOW_DIR)/synth.v,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(SYNTH_CMD),$(SYNTH_VERSION))

# Cell count by unit, from a second synthesis that keeps the hierarchy
synth_units:
	$(call stage,$(FLOW_DIR)/units/synth.v,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(SYNTH_UNITS_CMD),$(SYNTH_VERSION))

# ------------------------------------------------------------------------------
# Floorplan: outline, scan flip-flops, macros, pins and power grid
# ------------------------------------------------------------------------------
floorplan: pdn

floorplan_stage: synth
	$(call stage,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/synth.v $(SETTINGS) flow/floorplan.tcl $(FUNC_SDC),$(call pnr_cmd,floorplan),$(PNR_VERSION))

scan_swap: floorplan_stage
	$(call stage,$(FLOW_DIR)/scan_swap.odb,$(FLOW_DIR)/floorplan.odb $(SETTINGS) flow/scan_swap.tcl,$(call pnr_cmd,scan_swap),$(PNR_VERSION))

macros: scan_swap
	$(call stage,$(FLOW_DIR)/macros.odb,$(FLOW_DIR)/scan_swap.odb $(SETTINGS) flow/macros.tcl,$(call pnr_cmd,macros),$(PNR_VERSION))

pins: macros
	$(call stage,$(FLOW_DIR)/pins.odb,$(FLOW_DIR)/macros.odb $(SETTINGS) flow/pins.tcl,$(call pnr_cmd,pins),$(PNR_VERSION))

pdn: pins
	$(call stage,$(FLOW_DIR)/pdn.odb,$(FLOW_DIR)/pins.odb $(SETTINGS) flow/pdn.tcl,$(call pnr_cmd,pdn),$(PNR_VERSION))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: report_place

global_place: pdn
	$(call stage,$(FLOW_DIR)/global_place.odb,$(FLOW_DIR)/pdn.odb $(SETTINGS) flow/global_place.tcl $(FUNC_SDC),$(call pnr_cmd,global_place),$(PNR_VERSION))

detailed_place: global_place
	$(call stage,$(FLOW_DIR)/detailed_place.odb,$(FLOW_DIR)/global_place.odb $(SETTINGS) flow/detailed_place.tcl,$(call pnr_cmd,detailed_place),$(PNR_VERSION))

report_place: detailed_place
	$(call stage,$(FLOW_DIR)/reports/place_summary.rpt,$(FLOW_DIR)/detailed_place.odb $(SETTINGS) flow/report_timing.tcl $(FUNC_SDC),$(call pnr_cmd,report_timing),$(PNR_VERSION))
	@cat $(FLOW_DIR)/reports/place_summary.rpt | head -n 6

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_floorplan: detailed_place
	python3 scripts/check_floorplan.py --settings $(SETTINGS) \
	    --floorplan $(FLOW_DIR)/pdn.def --placed $(FLOW_DIR)/detailed_place.def

# The premultiplier reuses the output multiplier, and with it the stage
# names, outside the butterfly pipeline.
stage_balance: report_place
	python3 scripts/stage_balance.py --exclude 'u_premult\.' $(FLOW_DIR)/reports/place_setup_endpoints.rpt

# Each check on its own cases: the good input passes and every bad one fails.
check_cases:
	python3 scripts/check_floorplan.py --placed tests/cases/floorplan_banks.def
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_flipped_bank.def
	python3 scripts/stage_balance.py tests/cases/stage_balance_even.rpt
	! python3 scripts/stage_balance.py tests/cases/stage_balance_spread.rpt
	! python3 scripts/stage_balance.py tests/cases/stage_balance_missing.rpt

# ------------------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------------------
picture: detailed_place
	PICTURE_DEF=$(FLOW_DIR)/detailed_place.def PICTURE_PNG=$(FLOW_DIR)/detailed_place.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

clean:
	rm -rf $(FLOW_DIR)
