# ==============================================================================
# Makefile : czt_engine implementation flow
# ==============================================================================

THREADS  ?= 8
CPUS     ?= 0-7

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# czt_engine is the eight-lane engine of release 1.3 and czt_engine_l4 the
# four-lane derivative. Each level has its own design list, flow folder and
# sign-off configuration. The ports are the same, so both levels share the
# constraints, the flow scripts and their settings.
LEVEL ?= czt_engine

ifeq ($(LEVEL),czt_engine)
DESIGN   ?= design.json
FLOW_DIR ?= build/flow
else ifeq ($(LEVEL),czt_engine_l4)
DESIGN   ?= designs/czt_engine_l4.json
FLOW_DIR ?= build/flow_l4
# A make of the eight-lane level exports its FLOW_DIR, which a nested make
# of this level would otherwise take.
ifeq ($(FLOW_DIR),build/flow)
$(error LEVEL=czt_engine_l4 must not use the eight-lane flow folder build/flow: pass FLOW_DIR=build/flow_l4)
endif
else
$(error LEVEL is czt_engine or czt_engine_l4, not $(LEVEL))
endif

LEVEL_CONFIG := signoff/$(LEVEL).toml
LEVEL_LIMITS := signoff/$(LEVEL).limits.toml

FUNC_SDC  := constraints/czt_engine_func.sdc
SHIFT_SDC := constraints/czt_engine_shift.sdc
SETTINGS  := flow/settings.tcl
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Kit locations, where the shell does not give them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

export LEVEL FLOW_DIR FLOW_HOME PDK_ROOT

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
        floorplan_stage scan_swap macros pins pdn spares global_place scan_stitch ties detailed_place report_place \
        cts global_route antenna detailed_route eco fill final gds signoff \
        check_floorplan stage_balance check_cases check_scan_cases picture layout_picture layout_picture_l4 clean

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth:
	$(call stage,$(FLOW_DIR)/synth.v,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(SYNTH_CMD),$(SYNTH_VERSION))

# Cells and area by unit, from a second synthesis that keeps the hierarchy
synth_units:
	$(call stage,$(FLOW_DIR)/units/synth.v,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(SYNTH_UNITS_CMD),$(SYNTH_VERSION))
	python3 scripts/unit_cells.py $(FLOW_DIR)/units/synth.v --top $(LEVEL) --out $(FLOW_DIR)/units/unit_cells.txt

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

# Spare-cell clusters, fixed before placement flows round them
spares: pdn
	$(call stage,$(FLOW_DIR)/spares.odb,$(FLOW_DIR)/pdn.odb $(SETTINGS) flow/spares.tcl,$(call pnr_cmd,spares),$(PNR_VERSION))

global_place: spares
	$(call stage,$(FLOW_DIR)/global_place.odb,$(FLOW_DIR)/spares.odb $(SETTINGS) flow/global_place.tcl $(FUNC_SDC),$(call pnr_cmd,global_place),$(PNR_VERSION))

scan_stitch: global_place
	$(call stage,$(FLOW_DIR)/scan_stitch.odb,$(FLOW_DIR)/global_place.odb $(SETTINGS) flow/scan_stitch.tcl $(FUNC_SDC),$(call pnr_cmd,scan_stitch),$(PNR_VERSION))

ties: scan_stitch
	$(call stage,$(FLOW_DIR)/ties.odb,$(FLOW_DIR)/scan_stitch.odb $(SETTINGS) flow/ties.tcl,$(call pnr_cmd,ties),$(PNR_VERSION))

detailed_place: ties
	$(call stage,$(FLOW_DIR)/detailed_place.odb,$(FLOW_DIR)/ties.odb $(SETTINGS) flow/detailed_place.tcl,$(call pnr_cmd,detailed_place),$(PNR_VERSION))

report_place: detailed_place
	$(call stage,$(FLOW_DIR)/reports/place_summary.rpt,$(FLOW_DIR)/detailed_place.odb $(SETTINGS) flow/report_timing.tcl $(FUNC_SDC),$(call pnr_cmd,report_timing),$(PNR_VERSION))
	@cat $(FLOW_DIR)/reports/place_summary.rpt | head -n 6

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------
cts: detailed_place
	$(call stage,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/detailed_place.odb $(SETTINGS) flow/cts.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(call pnr_cmd,cts),$(PNR_VERSION))

global_route: cts
	$(call stage,$(FLOW_DIR)/global_route.odb,$(FLOW_DIR)/cts.odb $(SETTINGS) flow/global_route.tcl $(FUNC_SDC),$(call pnr_cmd,global_route),$(PNR_VERSION))

antenna: global_route
	$(call stage,$(FLOW_DIR)/antenna.odb,$(FLOW_DIR)/global_route.odb $(SETTINGS) flow/antenna.tcl,$(call pnr_cmd,antenna),$(PNR_VERSION))

detailed_route: antenna
	$(call stage,$(FLOW_DIR)/detailed_route.odb,$(FLOW_DIR)/antenna.odb $(SETTINGS) flow/detailed_route.tcl,$(call pnr_cmd,detailed_route),$(PNR_VERSION))

eco: detailed_route
	$(call stage,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/detailed_route.odb $(SETTINGS) flow/eco.tcl $(FUNC_SDC),$(call pnr_cmd,eco),$(PNR_VERSION))

fill: eco
	$(call stage,$(FLOW_DIR)/fill.odb,$(FLOW_DIR)/eco.odb $(SETTINGS) flow/fill.tcl,$(call pnr_cmd,fill),$(PNR_VERSION))

final: fill
	$(call stage,$(FLOW_DIR)/final.def,$(FLOW_DIR)/fill.odb $(SETTINGS) flow/final.tcl $(FUNC_SDC),$(call pnr_cmd,final),$(PNR_VERSION))

# ------------------------------------------------------------------------------
# Parasitics and timing of the routed layout
# ------------------------------------------------------------------------------
# The kit's extractor and the timer of the open flow on the routed DEF, one
# mode at one corner a session, as sign-off runs them. The summary lines of
# the six sessions make up the final summary.
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -n 1)
TIMING_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_RUNS      := $(foreach mode,func shift,$(addprefix $(mode)_,$(TIMING_CORNERS)))
TIMING_TARGETS   := $(addprefix timing_,$(TIMING_RUNS))
TIMING_INPUTS     = $(FLOW_DIR)/reports/parasitics.rpt $(FLOW_DIR)/final.def $(SETTINGS) flow/final_timing.tcl \
                    $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC_HELPER)
TIMING_THREADS   ?= 2

timing_mode   = $(firstword $(subst _, ,$(1)))
timing_corner = $(patsubst $(call timing_mode,$(1))_%,%,$(1))
timing_cmd    = env TIMING_MODE=$(call timing_mode,$(1)) TIMING_CORNER=$(call timing_corner,$(1)) \
                openroad -threads $(TIMING_THREADS) -exit -no_splash flow/final_timing.tcl

.PHONY: extract final_timing $(TIMING_TARGETS)

extract: final
	$(call stage,$(FLOW_DIR)/reports/parasitics.rpt,$(FLOW_DIR)/final.def $(SETTINGS) flow/extract.tcl,openroad -threads $(THREADS) -exit -no_splash flow/extract.tcl,$(OPENROAD_VERSION))

$(TIMING_TARGETS): timing_%: extract
	$(call stage,$(FLOW_DIR)/reports/timing_$*.rpt,$(TIMING_INPUTS),$(call timing_cmd,$*),$(OPENROAD_VERSION))

final_timing: extract
	$(MAKE) -s -j 3 $(TIMING_TARGETS)
	cat $(foreach run,$(TIMING_RUNS),$(FLOW_DIR)/reports/timing_$(run).rpt) > $(FLOW_DIR)/reports/final_summary.rpt
	@cat $(FLOW_DIR)/reports/final_summary.rpt

# Clock insertion delays and clock slews of the routed block at each corner,
# for the integration notes. The flow folder is only read. Every corner is
# reported before the target fails on one, such as a clock gate pin over
# its slew limit.
ARRIVALS_DIR ?= $(FLOW_DIR)/arrivals

.PHONY: clock_arrivals
clock_arrivals:
	@mkdir -p $(ARRIVALS_DIR)
	@rm -f $(ARRIVALS_DIR)/arrivals.txt
	@status=0; \
	for corner in $(TIMING_CORNERS); do \
	    rm -f $(ARRIVALS_DIR)/$$corner.txt; \
	    env TIMING_CORNER=$$corner ARRIVALS_OUT=$(ARRIVALS_DIR)/$$corner.txt taskset -c $(CPUS) \
	        openroad -threads $(THREADS) -exit -no_splash scripts/clock_arrivals.tcl \
	        > $(ARRIVALS_DIR)/$$corner.log 2>&1 || { tail -n 5 $(ARRIVALS_DIR)/$$corner.log; status=1; }; \
	    if [ -f $(ARRIVALS_DIR)/$$corner.txt ]; then \
	        grep -v '^#' $(ARRIVALS_DIR)/$$corner.txt >> $(ARRIVALS_DIR)/arrivals.txt; \
	    fi; \
	done; \
	cat $(ARRIVALS_DIR)/arrivals.txt; \
	exit $$status

# The routed layout with one trunk buffer of the tree given the kit's
# smallest buffer, on the same parasitics, must fail on the tree limit.
CLOCK_CASES = $(FLOW_DIR)/clock_arrivals_cases

.PHONY: clock_arrivals_cases
clock_arrivals_cases:
	rm -rf $(CLOCK_CASES)
	mkdir -p $(CLOCK_CASES)/parasitics
	ln -s $(abspath $(FLOW_DIR))/parasitics/slow.spef $(CLOCK_CASES)/parasitics/slow.spef
	sed -E '0,/^( *- clkbuf_[^ ]+) sg13g2_buf_16 /s//\1 sg13g2_buf_1 /' $(FLOW_DIR)/final.def > $(CLOCK_CASES)/final.def
	! cmp -s $(FLOW_DIR)/final.def $(CLOCK_CASES)/final.def
	! env TIMING_CORNER=slow_1p08V_125C ARRIVALS_OUT=$(CLOCK_CASES)/slow.txt FLOW_DIR=$(CLOCK_CASES) \
	    taskset -c $(CPUS) openroad -threads $(THREADS) -exit -no_splash scripts/clock_arrivals.tcl \
	    > $(CLOCK_CASES)/slow.log 2>&1
	grep -q 'tree clock slew .* over the limit of 0.350 ns at slow_1p08V_125C' $(CLOCK_CASES)/slow.log
	@echo "clock_arrivals_cases: a weak trunk buffer rejected"

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The layout and the cells' own GDS merged by KLayout. The platform's
# technology file names no LEF, and its LEF paths would count from the DEF's
# folder, so a copy with the full paths is made beside the DEF.
GDS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
GDS_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# The memories' LEFs name their bit-cell kit cells, which have no layout of
# their own in the memories' GDS.
GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: final
	sed 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(FLOW_DIR)/klayout.lyt
	$(call stage,$(FLOW_DIR)/final.gds,$(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt $(GDS_CELLS),env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py,$(shell klayout -v))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole run takes about an hour at this size; SIGNOFF_ARGS narrows it,
# for example --only slack,electrical with its own --out.
SIGNOFF_ARGS ?=

# The stage balance target is judged on the paths that sign-off times for
# the functional mode at the slow corner.
SIGNOFF_DIR ?= build/signoff/czt_engine

# Constraints and taps of the placed layout before routing, in every mode
# and corner, for either level
EARLY_DIR ?= build/signoff/$(LEVEL).early

.PHONY: signoff_early
signoff_early: detailed_place
	signoff run $(LEVEL_CONFIG) --early $(FLOW_DIR)/detailed_place.def --out $(EARLY_DIR)

# The base and its metal-only ECO, each with its own configuration and
# output folder, and the four-lane level after them
.PHONY: signoff_base signoff_eco
signoff: signoff_base signoff_eco signoff_l4

signoff_base: gds extract
	python3 scripts/check_no_topmetal2.py $(FLOW_DIR)/final.gds
	$(MAKE) -s check_power_sources
	taskset -c $(CPUS) python3 scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/final.v \
	    --chains $(FLOW_DIR)/scan_chains.txt --work $(FLOW_DIR)/scan_shift_sim --threads $(THREADS)
	$(MAKE) -s reset_x_check NETLIST=$(FLOW_DIR)/final.v WORK=$(FLOW_DIR)/reset_x
	$(MAKE) -s power_window
	signoff run signoff/czt_engine.toml $(SIGNOFF_ARGS)
	python3 scripts/stage_balance.py $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOW_DIR)/spares.def --placed $(FLOW_DIR)/final.def
	$(call spare_distance_miss,$(FLOW_DIR)/final.def,$(FLOW_DIR)/reports/spare_distance.txt,$(SPARE_MISS_ROUTED),czt_engine)
	$(MAKE) -s clock_arrivals

# The ECO's own checks come first: its masks, the scan shift and four-state
# reset of its netlist, the patched activity bench and the proof of its
# netlist against the patched RTL. Its cells and clock tree are the base's,
# so the floorplan check and the clock slews are judged again on its layout.
ECO_SIGNOFF_DIR ?= build/signoff/czt_engine_eco

signoff_eco: gds eco_gds eco_timing eco_layers
	python3 scripts/check_no_topmetal2.py $(ECO_DIR)/final.gds
	taskset -c $(CPUS) python3 scripts/scan_shift_sim.py --netlist $(ECO_DIR)/final.v \
	    --chains $(FLOW_DIR)/scan_chains.txt --work $(ECO_DIR)/scan_shift_sim --threads $(THREADS)
	$(MAKE) -s reset_x_check NETLIST=$(ECO_DIR)/final.v WORK=$(ECO_DIR)/reset_x
	$(MAKE) -s eco_probes eco_ring_bench
	$(MAKE) -s eco_equiv_routed
	signoff run signoff/czt_engine_eco.toml -D eco=$(ECO_DIR) -D base=$(FLOW_DIR) $(SIGNOFF_ARGS)
	python3 scripts/stage_balance.py $(ECO_SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOW_DIR)/spares.def --placed $(ECO_DIR)/final.def
	$(call spare_distance_miss,$(ECO_DIR)/final.def,$(ECO_DIR)/spare_distance.txt,$(SPARE_MISS_ROUTED),czt_engine_eco)
	$(MAKE) -s clock_arrivals FLOW_DIR=$(ECO_DIR)

# The four-lane level's own checks on its routed layout, then its whole
# sign-off run, which make signoff leaves out. Besides the base's checks it
# runs the radar reset check on both netlists, the removed registers and the
# proof of the routed netlist. Called at another level, the target runs
# itself at czt_engine_l4. L4_SIGNOFF_DIR moves the run's output.
L4_SIGNOFF_DIR ?= build/signoff/czt_engine_l4

.PHONY: signoff_l4
ifeq ($(LEVEL),czt_engine_l4)
signoff_l4: gds extract
	python3 scripts/check_no_topmetal2.py $(FLOW_DIR)/final.gds
	$(MAKE) -s check_power_sources
	taskset -c $(CPUS) python3 scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/final.v \
	    --chains $(FLOW_DIR)/scan_chains.txt --work $(FLOW_DIR)/scan_shift_sim --threads $(THREADS) --top $(LEVEL)
	$(MAKE) -s reset_x_check NETLIST=$(FLOW_DIR)/final.v WORK=$(FLOW_DIR)/reset_x
	$(MAKE) -s -o synth check_radar_resets
	$(MAKE) -s -o synth check_radar_resets RESET_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) -s -o synth removed_registers
	$(MAKE) -s power_window
	$(MAKE) -s equiv_now
	signoff run $(LEVEL_CONFIG) --out $(L4_SIGNOFF_DIR) $(SIGNOFF_ARGS)
	python3 scripts/stage_balance.py --level $(LEVEL) $(L4_SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --floorplan $(FLOW_DIR)/spares.def --placed $(FLOW_DIR)/final.def $(FLOORPLAN_SIZED)
	python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(FLOW_DIR)/final.def
	$(MAKE) -s check_scan_hops
	$(MAKE) -s clock_arrivals
else
signoff_l4:
	$(MAKE) signoff_l4 LEVEL=czt_engine_l4 FLOW_DIR=build/flow_l4
endif

# Power of the same layout over the idle and kernel-load spans of the
# workload run, each in a folder of its own. The ECO'd layout takes its own
# configuration and folder (POWER_SPANS_CONFIG=signoff/czt_engine_eco.toml
# POWER_SPANS_FILES=build/eco). The four-lane level takes its own
# configuration, workload run and folder.
POWER_SPANS_DIR    ?= $(if $(filter czt_engine,$(LEVEL)),build/signoff_spans,build/signoff_spans_l4)
POWER_SPANS_CONFIG ?= $(LEVEL_CONFIG)
POWER_SPANS_FILES  ?= $(FLOW_DIR)

.PHONY: power_spans
power_spans: gds power_window
	mkdir -p $(POWER_SPANS_DIR)
	for span in idle kernel_load; do \
	    python3 scripts/power_window.py $(POWER_SPANS_CONFIG) $(POWER_WINDOW_LOG) --span $$span \
	        --output $(POWER_SPANS_DIR)/$(LEVEL)_$$span.toml --files $(POWER_SPANS_FILES) --name $(LEVEL) && \
	    signoff run $(POWER_SPANS_DIR)/$(LEVEL)_$$span.toml --only power --out $(POWER_SPANS_DIR)/$$span \
	        > $(POWER_SPANS_DIR)/$$span.log 2>&1 || { tail -n 5 $(POWER_SPANS_DIR)/$$span.log; exit 1; }; \
	    grep -h '^figures:' $(POWER_SPANS_DIR)/$$span.log | sed "s/^/$$span /"; \
	done

# Power of a sign-off run broken down by clock-gating domain, clock tree
# level, unit and SRAM
BREAKDOWN_RUN ?= $(SIGNOFF_DIR)
BREAKDOWN_DIR ?= $(FLOW_DIR)/power_breakdown

.PHONY: power_breakdown power_breakdown_cases
power_breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	POWER_RUN=$(BREAKDOWN_RUN) POWER_OUT=$(BREAKDOWN_DIR) taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit \
	    scripts/clock_network.tcl > $(BREAKDOWN_DIR)/clock_network.log 2>&1 \
	    || { tail -n 5 $(BREAKDOWN_DIR)/clock_network.log; exit 1; }
	python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) --network $(BREAKDOWN_DIR) --out $(BREAKDOWN_DIR)/breakdown.txt \
	    --units $(BREAKDOWN_DIR)/units.tsv

# A truncated instance table and a report without power must both fail.
power_breakdown_cases: power_breakdown
	! python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) --network $(BREAKDOWN_DIR) \
	    --instances tests/cases/power_instances_truncated.tsv 2> $(BREAKDOWN_DIR)/cases.txt
	! python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) --network $(BREAKDOWN_DIR) \
	    --report tests/cases/power_report_no_power.json 2>> $(BREAKDOWN_DIR)/cases.txt
	grep -q "line 32 has 3 fields, not 6" $(BREAKDOWN_DIR)/cases.txt
	grep -q "has no power section with figures" $(BREAKDOWN_DIR)/cases.txt

# Energy of a window by class and unit of two sign-off runs, each from its
# own breakdown and priced at the cycles of a window in its power window,
# which the TLAST events of its level's workload log give (make power_window
# writes them). By default the four-lane run is set against the eight-lane
# base. Two runs of one level need POWER_LEVELS_NAMES, two column names.
POWER_LEVELS_DIR         ?= build/power_levels
POWER_LEVELS_BASE        ?= build/signoff/czt_engine
POWER_LEVELS_RUN         ?= build/signoff/czt_engine_l4
POWER_LEVELS_BASE_EVENTS ?= build/flow/power_window/workload.log
POWER_LEVELS_EVENTS      ?= build/flow_l4/power_window/workload.log
POWER_LEVELS_NAMES       ?=
POWER_LEVELS_WINDOWS      = --base-events $(POWER_LEVELS_BASE_EVENTS) --level-events $(POWER_LEVELS_EVENTS) \
                            $(if $(POWER_LEVELS_NAMES),--names $(POWER_LEVELS_NAMES))

.PHONY: power_levels power_levels_cases
power_levels:
	$(MAKE) -s power_breakdown BREAKDOWN_RUN=$(POWER_LEVELS_BASE) BREAKDOWN_DIR=$(POWER_LEVELS_DIR)/base
	$(MAKE) -s power_breakdown BREAKDOWN_RUN=$(POWER_LEVELS_RUN) BREAKDOWN_DIR=$(POWER_LEVELS_DIR)/level
	python3 scripts/power_levels.py --base $(POWER_LEVELS_BASE) $(POWER_LEVELS_DIR)/base/units.tsv \
	    --level $(POWER_LEVELS_RUN) $(POWER_LEVELS_DIR)/level/units.tsv $(POWER_LEVELS_WINDOWS) \
	    --out $(POWER_LEVELS_DIR)/levels.txt
	@cat $(POWER_LEVELS_DIR)/levels.txt

# A unit table without its last unit must fail against the run's power, and
# so must a workload log whose pairs of TLAST intervals differ in the power
# window and the base's log set against the other run.
power_levels_cases: power_levels
	grep -v '^kernel words and top glue' $(POWER_LEVELS_DIR)/level/units.tsv > $(POWER_LEVELS_DIR)/unit_lost.tsv
	! python3 scripts/power_levels.py --base $(POWER_LEVELS_BASE) $(POWER_LEVELS_DIR)/base/units.tsv \
	    --level $(POWER_LEVELS_RUN) $(POWER_LEVELS_DIR)/unit_lost.tsv $(POWER_LEVELS_WINDOWS) \
	    2> $(POWER_LEVELS_DIR)/cases.txt
	! python3 scripts/power_levels.py --base $(POWER_LEVELS_BASE) $(POWER_LEVELS_DIR)/base/units.tsv \
	    --level $(POWER_LEVELS_RUN) $(POWER_LEVELS_DIR)/level/units.tsv $(POWER_LEVELS_WINDOWS) \
	    --level-events tests/cases/power_levels_unsteady.log 2>> $(POWER_LEVELS_DIR)/cases.txt
	! python3 scripts/power_levels.py --base $(POWER_LEVELS_BASE) $(POWER_LEVELS_DIR)/base/units.tsv \
	    --level $(POWER_LEVELS_RUN) $(POWER_LEVELS_DIR)/level/units.tsv $(POWER_LEVELS_WINDOWS) \
	    --level-events $(POWER_LEVELS_BASE_EVENTS) 2>> $(POWER_LEVELS_DIR)/cases.txt
	grep -q "unit_lost.tsv adds up to .* mW, the run gives" $(POWER_LEVELS_DIR)/cases.txt
	grep -q "is not steady: pairs of TLAST intervals in tests/cases/power_levels_unsteady.log span 1543, 1544, 1545 cycles" \
	    $(POWER_LEVELS_DIR)/cases.txt
	grep -q "starts at 217480.874 ns, where $(POWER_LEVELS_BASE_EVENTS) has no TLAST" $(POWER_LEVELS_DIR)/cases.txt
	@echo "power levels cases: the unit table without its last unit, the unsteady log and the other level's log fail"

# SRAM power of a level's sign-off run with one probability for each enable
# net, beside the run's own figure. SRAM_ESTIMATE_RUN points it at another
# run of the level, SRAM_ESTIMATE_EVENTS at that run's workload log.
SRAM_ESTIMATE_DIR    ?= build/sram_estimate
SRAM_ESTIMATE_RUN    ?= build/signoff/$(LEVEL)
SRAM_ESTIMATE_EVENTS ?= $(POWER_WINDOW_LOG)
SRAM_ESTIMATE_CASE    = tests/cases/sram_estimate_run
SRAM_ESTIMATE_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
sram_estimate_case    = python3 scripts/sram_estimate.py $(SRAM_ESTIMATE_CASE) --config signoff/czt_engine_l4.toml \
                        --cycles 772 $(1) 2>> $(SRAM_ESTIMATE_DIR)/cases.txt

.PHONY: sram_estimate sram_estimate_cases
sram_estimate:
	mkdir -p $(SRAM_ESTIMATE_DIR)
	python3 scripts/sram_estimate.py $(SRAM_ESTIMATE_RUN) --config $(LEVEL_CONFIG) --events $(SRAM_ESTIMATE_EVENTS) \
	    --out $(SRAM_ESTIMATE_DIR)/$(LEVEL).txt

# The case run of one working and one kernel bank passes with the kit's
# Liberty, and must fail without the kernel bank's Liberty or instance, on
# an activity line cut short and on a working bank's B_MEN left open.
sram_estimate_cases:
	mkdir -p $(SRAM_ESTIMATE_DIR)
	rm -f $(SRAM_ESTIMATE_DIR)/cases.txt
	$(call sram_estimate_case,--liberty $(SRAM_ESTIMATE_LIBS)) > $(SRAM_ESTIMATE_DIR)/case_good.txt
	grep -q "^  g_work_bank\[0\].u_work_bank.u_sram .* +2.181$$" $(SRAM_ESTIMATE_DIR)/case_good.txt
	! $(call sram_estimate_case,--liberty $(firstword $(SRAM_ESTIMATE_LIBS)))
	! $(call sram_estimate_case,--liberty $(SRAM_ESTIMATE_LIBS) --instances tests/cases/sram_estimate_no_kernel_bank.tsv)
	! $(call sram_estimate_case,--liberty $(SRAM_ESTIMATE_LIBS) --activity tests/cases/sram_estimate_unparsed.tcl)
	! $(call sram_estimate_case,--liberty $(SRAM_ESTIMATE_LIBS) --netlist tests/cases/sram_estimate_no_enable.v)
	grep -q "macro RM_IHPSG13_1P_64x64_c2_bm_bist has no cell in the Liberty files" $(SRAM_ESTIMATE_DIR)/cases.txt
	grep -q "macro RM_IHPSG13_1P_64x64_c2_bm_bist has no instance in the instance table" $(SRAM_ESTIMATE_DIR)/cases.txt
	grep -q "sram_estimate_unparsed.tcl line 22 does not parse" $(SRAM_ESTIMATE_DIR)/cases.txt
	grep -q "enable pin B_MEN of g_work_bank\[0\].u_work_bank.u_sram has no net in the netlist" $(SRAM_ESTIMATE_DIR)/cases.txt
	@echo "sram estimate cases: the case run passes, and a missing Liberty, a missing instance, an unparsed line and an open enable fail"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The views for the chip in one folder: layout, routed DEF, netlist with
# scan, abstract, timing and parasitics by corner, both modes' constraints
# as the routed layout resolved them, and the scan chains for test
# generation.
# The released eight-lane layout is the ECO'd one. Its folder serves as the
# flow folder of the view sessions, whose extraction the ECO has made
# already. The four-lane level has no ECO, so its own flow folder is handed
# off. The files carry the level's name.
ifeq ($(LEVEL),czt_engine_l4)
HANDOFF_FROM   = $(FLOW_DIR)
HANDOFF_LAYOUT = gds extract
else
HANDOFF_FROM   = $(ECO_DIR)
HANDOFF_LAYOUT = eco_gds eco_extract
endif
HANDOFF_DIR = $(HANDOFF_FROM)/handoff

.PHONY: handoff
handoff: $(HANDOFF_LAYOUT)
	$(MAKE) -s -o extract views check_view_timing FLOW_DIR=$(HANDOFF_FROM) ECO_DIR=$(HANDOFF_FROM)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/final.def $(HANDOFF_FROM)/final.v $(HANDOFF_DIR)/
	cp $(HANDOFF_FROM)/views/$(LEVEL).lef $(HANDOFF_FROM)/views/$(LEVEL)_*.lib $(HANDOFF_FROM)/views/$(LEVEL)_*.spef $(HANDOFF_DIR)/
	cp $(HANDOFF_FROM)/views/$(LEVEL)_func.sdc $(HANDOFF_FROM)/views/$(LEVEL)_shift.sdc $(HANDOFF_DIR)/
	python3 scripts/scan_description.py --level $(LEVEL) $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(LEVEL)_scan_chains.txt
	ls -l $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The eight-lane clusters of release 1.3 were placed while a band's clusters
# counted for every cell near them, and the frozen layout misses the
# spare-distance limit under the corrected measure. That miss is listed in
# the release notes with its figures: at this level the check must fail with
# exactly those figures, which any change of the layout would move. The
# four-lane level must pass.
SPARE_MISS_PLACED = FAIL 2,114 logic cells lie over 100 um from their nearest cluster (2,103 outside the bands), the worst 172.0 um at output41341
SPARE_MISS_ROUTED = FAIL 2,332 logic cells lie over 100 um from their nearest cluster (2,321 outside the bands), the worst 172.0 um at output41341
spare_distance_miss = ! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(1) > $(2); \
    grep -E ': (worst|FAIL)' $(2); grep -qF ': $(3)' $(2) && test "$$(grep -c ': FAIL' $(2))" -eq 2 && \
    grep -q '^$(4)-spare_distance ' signoff/pending && \
    echo "check_spare_distance: listed miss of release 1.3 ($(4)-spare_distance in signoff/pending), figures unchanged"

# The floorplan is the spares stage's, which holds the clusters. Without the
# clusters of the SRAM bands the distance to a spare cell must fail, and so
# must the floorplan with kernel banks K1 and K2 in each other's place.
# At four lanes the clusters by which the floorplan sized the core must be
# those that the spares stage placed, and a count one short must fail.
FLOORPLAN_SIZED = $(if $(filter czt_engine_l4,$(LEVEL)),--sized $(FLOW_DIR)/reports/floorplan_spares.rpt)

check_floorplan: detailed_place spare_distance_cases
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --floorplan $(FLOW_DIR)/spares.def --placed $(FLOW_DIR)/detailed_place.def $(FLOORPLAN_SIZED)
ifeq ($(LEVEL),czt_engine)
	$(call spare_distance_miss,$(FLOW_DIR)/detailed_place.def,$(FLOW_DIR)/reports/spare_distance_placed.txt,$(SPARE_MISS_PLACED),czt_engine)
else
	python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(FLOW_DIR)/detailed_place.def
	awk '$$1 == "spare_clusters" { $$2 -= 1 } { print }' $(FLOW_DIR)/reports/floorplan_spares.rpt \
	    > $(FLOW_DIR)/reports/floorplan_spares_short.rpt
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) --floorplan $(FLOW_DIR)/spares.def \
	    --placed $(FLOW_DIR)/detailed_place.def --sized $(FLOW_DIR)/reports/floorplan_spares_short.rpt \
	    > $(FLOW_DIR)/reports/floorplan_spares_short.txt
	grep -q 'FAIL spares: the floorplan sized the core with [0-9]* spare clusters, the spares stage placed' \
	    $(FLOW_DIR)/reports/floorplan_spares_short.txt
endif
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) --drop-in-bands \
	    $(FLOW_DIR)/detailed_place.def > $(FLOW_DIR)/reports/spare_distance_no_bands.txt
	python3 tests/cases/floorplan_swapped_kernels.py $(FLOW_DIR)/detailed_place.def \
	    $(FLOW_DIR)/reports/floorplan_swapped_kernels.def
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --placed $(FLOW_DIR)/reports/floorplan_swapped_kernels.def > $(FLOW_DIR)/reports/floorplan_swapped_kernels.txt
	grep -q 'FAIL macros: kernel bank K1 is at the east end' $(FLOW_DIR)/reports/floorplan_swapped_kernels.txt

# A cell outside the bands and a register of K1's band, each beside a
# cluster of K0's band alone, must fail the spare distance, and pass with
# clusters of their own. A cut region line, a miscounted section and a
# missing layout must fail too.
REACH_CASES = $(FLOW_DIR)/check_cases/spare_reach

.PHONY: spare_distance_cases
spare_distance_cases:
	python3 tests/cases/spare_reach_cases.py $(REACH_CASES)
	python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(REACH_CASES)/spare_reach_own.def
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(REACH_CASES)/spare_reach_band_only.def \
	    > $(REACH_CASES)/band_only.txt
	grep -q 'FAIL 2 logic cells lie over 100 um from their nearest cluster (1 outside the bands)' $(REACH_CASES)/band_only.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(REACH_CASES)/spare_reach_cut_region.def \
	    > $(REACH_CASES)/unparsed.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(REACH_CASES)/spare_reach_miscount.def \
	    >> $(REACH_CASES)/unparsed.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(REACH_CASES)/missing.def \
	    >> $(REACH_CASES)/unparsed.txt
	grep -q 'FAIL .*: unparsed region - kernel_band_0' $(REACH_CASES)/unparsed.txt
	grep -q 'FAIL .*COMPONENTS holds [0-9]* entries, its header' $(REACH_CASES)/unparsed.txt
	grep -q 'FAIL DEF .*missing.def is missing' $(REACH_CASES)/unparsed.txt
	@echo "spare distance cases: the band-only clusters, the cut region, the miscount and the missing layout fail"

# The level's netlist thinned to three standard cells in four and to one in
# two (one in two and one in four at eight lanes) is too small for 62% at
# 3:1 with a bank row across. The first core must take the least width at
# 62%, with its aspect above 3:1, and the second the least width and the
# least height that the west pins need, with its utilization under 62%.
# Both run through the power grid stage. The case's check must fail the full
# netlist's outline and the second core one row lower, and the floorplan
# check must fail a core one site wider than the least width and one at the
# least width but a row higher than the least height. The spares stage is
# not run, so the floorplan check counts the utilization of the second core
# alone, which lies far under 62%.
SMALL_FLOOR_DIR = $(FLOW_DIR)/floorplan_small
LEAST_FLOOR_DIR = $(FLOW_DIR)/floorplan_least
ifeq ($(LEVEL),czt_engine_l4)
SMALL_FLOOR_KEEP = 3/4
LEAST_FLOOR_KEEP = 1/2
else
SMALL_FLOOR_KEEP = 1/2
LEAST_FLOOR_KEEP = 1/4
endif

.PHONY: floorplan_small_case
floorplan_small_case: floorplan_stage
	mkdir -p $(SMALL_FLOOR_DIR) $(LEAST_FLOOR_DIR)
	python3 tests/cases/floorplan_small_netlist.py $(FLOW_DIR)/synth.v $(SMALL_FLOOR_DIR)/synth.v --keep $(SMALL_FLOOR_KEEP)
	python3 tests/cases/floorplan_small_netlist.py $(FLOW_DIR)/synth.v $(LEAST_FLOOR_DIR)/synth.v --keep $(LEAST_FLOOR_KEEP)
	$(MAKE) -s -o synth pdn FLOW_DIR=$(SMALL_FLOOR_DIR)
	$(MAKE) -s -o synth pdn FLOW_DIR=$(LEAST_FLOOR_DIR)
	grep -q 'Floorplan: outline rule least width at the target utilization' $(SMALL_FLOOR_DIR)/logs/floorplan.out
	grep -q 'Floorplan: outline rule least width and least height' $(LEAST_FLOOR_DIR)/logs/floorplan.out
	for dir in $(SMALL_FLOOR_DIR) $(LEAST_FLOOR_DIR); do \
	    python3 tests/cases/floorplan_small_check.py --settings $(SETTINGS) $$dir/floorplan.def --pdn $$dir/pdn.def \
	        $(if $(filter czt_engine_l4,$(LEVEL)),--sized $$dir/reports/floorplan_spares.rpt) || exit 1; \
	done
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) --placed $(SMALL_FLOOR_DIR)/pdn.def
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --floorplan $(LEAST_FLOOR_DIR)/pdn.def --placed $(LEAST_FLOOR_DIR)/pdn.def
	! python3 tests/cases/floorplan_small_check.py --settings $(SETTINGS) $(FLOW_DIR)/floorplan.def \
	    > $(SMALL_FLOOR_DIR)/full_synthesis.txt
	grep -q 'FAIL width' $(SMALL_FLOOR_DIR)/full_synthesis.txt
	python3 tests/cases/floorplan_small_outline.py --settings $(SETTINGS) --rows -1 \
	    $(LEAST_FLOOR_DIR)/floorplan.def $(LEAST_FLOOR_DIR)/lower.def
	! python3 tests/cases/floorplan_small_check.py --settings $(SETTINGS) $(LEAST_FLOOR_DIR)/lower.def \
	    > $(LEAST_FLOOR_DIR)/lower.txt
	grep -q 'FAIL height: core .* the least height is' $(LEAST_FLOOR_DIR)/lower.txt
	python3 tests/cases/floorplan_small_outline.py --settings $(SETTINGS) --sites 1 \
	    $(SMALL_FLOOR_DIR)/pdn.def $(SMALL_FLOOR_DIR)/wider.def
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --placed $(SMALL_FLOOR_DIR)/wider.def > $(SMALL_FLOOR_DIR)/wider.txt
	grep -q 'FAIL outline: core aspect' $(SMALL_FLOOR_DIR)/wider.txt
	python3 tests/cases/floorplan_small_outline.py --settings $(SETTINGS) --rows 1 \
	    $(LEAST_FLOOR_DIR)/pdn.def $(LEAST_FLOOR_DIR)/higher.def
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LEVEL_LIMITS) \
	    --floorplan $(LEAST_FLOOR_DIR)/pdn.def --placed $(LEAST_FLOOR_DIR)/higher.def > $(LEAST_FLOOR_DIR)/higher.txt
	grep -q 'FAIL utilization' $(LEAST_FLOOR_DIR)/higher.txt

# Map of the spare clusters and the cells that an ECO has taken, from the
# delivered layout as it lies: the ECO'd one at eight lanes, the routed one
# at four. SPARE_MAP_DEF names another layout.
ifeq ($(LEVEL),czt_engine_l4)
SPARE_MAP_DEF ?= $(FLOW_DIR)/final.def
SPARE_MAP_CSV ?= doc/spare_cells_l4.csv
else
SPARE_MAP_DEF ?= $(ECO_DIR)/final.def
SPARE_MAP_CSV ?= doc/spare_cells.csv
endif

.PHONY: spare_map
spare_map:
	python3 scripts/spare_map.py --settings $(SETTINGS) --output $(SPARE_MAP_CSV) $(SPARE_MAP_DEF)

# Register bits of the RTL that synthesis removes, each in a group that the
# specification accounts for. The list that leaves the butterfly group out
# must fail. The four-lane level has its own list, and its butterfly group
# is dropped from a copy of it.
REGISTER_DIR = $(FLOW_DIR)/registers
L4_REMOVED   = designs/czt_engine_l4_removed_registers.txt

.PHONY: removed_registers
removed_registers: synth
	mkdir -p $(REGISTER_DIR)
	yosys -q -l $(REGISTER_DIR)/rtl_registers.log \
	    -p "tcl scripts/rtl_registers.tcl $(DESIGN) $(REGISTER_DIR)/rtl_registers.il" > /dev/null
ifeq ($(LEVEL),czt_engine_l4)
	grep -v bf_s2_odd_sum $(L4_REMOVED) > $(REGISTER_DIR)/missing_group_expected.txt
	! python3 scripts/removed_registers.py $(REGISTER_DIR)/rtl_registers.il $(FLOW_DIR)/synth.v \
	    --expected $(REGISTER_DIR)/missing_group_expected.txt > $(REGISTER_DIR)/missing_group.txt
	grep -q '^removed_registers: FAIL [0-9]* removed bits are in no expected group, first u_butterfly.g_odd' \
	    $(REGISTER_DIR)/missing_group.txt
	python3 scripts/removed_registers.py $(REGISTER_DIR)/rtl_registers.il $(FLOW_DIR)/synth.v --expected $(L4_REMOVED)
else
	! python3 scripts/removed_registers.py $(REGISTER_DIR)/rtl_registers.il $(FLOW_DIR)/synth.v \
	    --expected tests/cases/removed_registers_missing_group.txt > $(REGISTER_DIR)/missing_group.txt
	python3 scripts/removed_registers.py $(REGISTER_DIR)/rtl_registers.il $(FLOW_DIR)/synth.v
endif

stage_balance: report_place
	python3 scripts/stage_balance.py --level $(LEVEL) $(FLOW_DIR)/reports/place_setup_endpoints.rpt

# Each check on its own cases: the good input passes and every bad one fails.
# The spare cases are written at run time from the flow settings.
check_cases check_script_cases: SPARE_CASES = $(FLOW_DIR)/check_cases/spares

check_cases:
	python3 scripts/check_floorplan.py --placed tests/cases/floorplan_banks.def
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_flipped_bank.def
	python3 scripts/check_floorplan.py --placed tests/cases/floorplan_near_registers.def
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_far_register.def
	python3 scripts/stage_balance.py tests/cases/stage_balance_even.rpt
	! python3 scripts/stage_balance.py tests/cases/stage_balance_spread.rpt
	! python3 scripts/stage_balance.py tests/cases/stage_balance_missing.rpt
	python3 scripts/stage_balance.py tests/cases/stage_balance_signoff.tsv
	! python3 scripts/stage_balance.py tests/cases/no_such_report.tsv
	mkdir -p $(FLOW_DIR)/check_cases
	python3 scripts/stage_balance.py --level czt_engine_l4 tests/cases/stage_balance_l4.rpt
	! python3 scripts/stage_balance.py --level czt_engine_l4 tests/cases/stage_balance_l4_outside.rpt \
	    > $(FLOW_DIR)/check_cases/stage_balance_outside.txt
	grep -q 'FAIL 1 butterfly and output multiplier registers end no named stage, such as u_butterfly.odd_points_real' \
	    $(FLOW_DIR)/check_cases/stage_balance_outside.txt
	! python3 scripts/scan_description.py tests/cases/scan_chains_short.txt $(FLOW_DIR)/check_cases/scan_chains.txt
	python3 tests/cases/topmetal2_gds.py $(FLOW_DIR)/check_cases
	python3 scripts/check_no_topmetal2.py $(FLOW_DIR)/check_cases/topmetal1_only.gds
	! python3 scripts/check_no_topmetal2.py $(FLOW_DIR)/check_cases/topmetal2_pin.gds
	! python3 scripts/check_no_topmetal2.py $(FLOW_DIR)/check_cases/missing.gds
	python3 tests/cases/spare_cases.py $(SPARE_CASES)
	python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(SPARE_CASES)/spare_distance_bands.def
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) --drop-in-bands \
	    $(SPARE_CASES)/spare_distance_bands.def > $(SPARE_CASES)/distance_bad.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(SPARE_CASES)/spare_distance_no_bands.def \
	    >> $(SPARE_CASES)/distance_bad.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(SPARE_CASES)/spare_distance_no_spares.def \
	    >> $(SPARE_CASES)/distance_bad.txt
	! python3 scripts/check_spare_distance.py --settings $(SETTINGS) $(SPARE_CASES)/spare_distance_in_halo.def \
	    >> $(SPARE_CASES)/distance_bad.txt
	test "$$(grep -c 'FAIL 4 logic cells lie over 100 um' $(SPARE_CASES)/distance_bad.txt)" -eq 2
	grep -q "FAIL no spare cluster with prefix" $(SPARE_CASES)/distance_bad.txt
	grep -q "FAIL 14 spare cells lie in an SRAM halo" $(SPARE_CASES)/distance_bad.txt
	python3 scripts/check_floorplan.py --placed $(SPARE_CASES)/floorplan_spare_bands.def
	! python3 scripts/check_floorplan.py --placed $(SPARE_CASES)/floorplan_spare_stray.def > $(SPARE_CASES)/floorplan_bad.txt
	! python3 scripts/check_floorplan.py --placed $(SPARE_CASES)/floorplan_spare_outside.def >> $(SPARE_CASES)/floorplan_bad.txt
	grep -q "FAIL spares: spare_001_flop lies in region kernel_band_1 but is no member" $(SPARE_CASES)/floorplan_bad.txt
	grep -q "FAIL spares: spare_002_flop of group kernel_band_0 lies outside region" $(SPARE_CASES)/floorplan_bad.txt
	python3 scripts/scan_description.py $(SPARE_CASES)/scan_chains_spare_free.txt $(SPARE_CASES)/scan_chains.txt
	! python3 scripts/scan_description.py $(SPARE_CASES)/scan_chains_spare_on_chain.txt $(SPARE_CASES)/scan_chains.txt \
	    > $(SPARE_CASES)/scan_bad.txt
	test "$$(grep -c FAIL $(SPARE_CASES)/scan_bad.txt)" -eq 1
	grep -q "FAIL spare flip-flop spare_005_flop on chain 3" $(SPARE_CASES)/scan_bad.txt
	python3 scripts/area_breakdown.py $(SPARE_CASES)/area_spares --settings $(SETTINGS) --out $(SPARE_CASES)/area.txt
	grep -q "^  spare ties  *0  *0  *[1-9]" $(SPARE_CASES)/area.txt
	! python3 scripts/area_breakdown.py $(SPARE_CASES)/area_spares_removed --settings $(SETTINGS) 2> $(SPARE_CASES)/area_removed.txt
	grep -q "spare cell spare_000_nand2 of detailed_place is missing at cts" $(SPARE_CASES)/area_removed.txt
	python3 scripts/power_breakdown.py $(SPARE_CASES)/power_spares/run --network $(SPARE_CASES)/power_spares/network \
	    --out $(SPARE_CASES)/power.txt
	grep -q "^  spare cells (7) " $(SPARE_CASES)/power.txt
	! python3 scripts/power_breakdown.py $(SPARE_CASES)/power_spares_clocked/run \
	    --network $(SPARE_CASES)/power_spares_clocked/network 2> $(SPARE_CASES)/power_bad.txt
	! python3 scripts/power_breakdown.py $(SPARE_CASES)/power_spares_switching/run \
	    --network $(SPARE_CASES)/power_spares_switching/network 2>> $(SPARE_CASES)/power_bad.txt
	grep -q "spare cell spare_000_flop is on the clock network" $(SPARE_CASES)/power_bad.txt
	grep -q "1 spare cells draw internal or switching power, such as spare_000_nand2" $(SPARE_CASES)/power_bad.txt
	python3 scripts/removed_registers.py $(SPARE_CASES)/removed_registers_spare.il $(SPARE_CASES)/removed_registers_spare.v \
	    --expected $(SPARE_CASES)/removed_registers_spare_expected.txt > $(SPARE_CASES)/removed_registers.txt
	grep -q "^1 spare flip-flops and latches of the netlist left out" $(SPARE_CASES)/removed_registers.txt
	! python3 scripts/removed_registers.py $(SPARE_CASES)/removed_registers_spare.il \
	    $(SPARE_CASES)/removed_registers_spare_lost.v --expected $(SPARE_CASES)/removed_registers_spare_expected.txt \
	    > $(SPARE_CASES)/removed_registers_lost.txt
	grep -q "FAIL 1 removed bits are in no expected group, first u_core.flag" $(SPARE_CASES)/removed_registers_lost.txt
	python3 tests/cases/spare_map_cases.py $(SPARE_CASES) && { python3 scripts/spare_map.py --settings $(SETTINGS) \
	    --output $(SPARE_CASES)/spare_map.csv $(SPARE_CASES)/spare_map_wrong_master.def > $(SPARE_CASES)/spare_map.txt; \
	    test $$? -eq 1; } && grep -q "FAIL spare_002_nor2 is sg13g2_nor2_2, not sg13g2_nor2_1" $(SPARE_CASES)/spare_map.txt

# The scan stitch on a copy of the global placement whose first spare
# flip-flop is clocked from clk must stop on it.
STITCH_CASE = $(FLOW_DIR)/check_cases/spare_flop_clocked

.PHONY: check_stitch_cases
check_stitch_cases: global_place
	rm -rf $(STITCH_CASE)
	CASE_DIR=$(STITCH_CASE) SOURCE_DIR=$(FLOW_DIR) taskset -c $(CPUS) $(PNR_SCRIPT) \
	    tests/cases/spare_flop_clocked.tcl > $(FLOW_DIR)/logs/stitch_case_write.log 2>&1
	! FLOW_DIR=$(STITCH_CASE) taskset -c $(CPUS) $(PNR_SCRIPT) \
	    flow/scan_stitch.tcl > $(FLOW_DIR)/logs/stitch_case.log 2>&1
	grep -q "CLK of spare flip-flop spare_000_flop is not tied low by a spare tie" $(FLOW_DIR)/logs/stitch_case.log

# Scan hops of the routed layout, from the Q pin to the next SCD pin along x
# and y, judged against the four-lane level's limit at either level. The
# eight-lane layout of release 1.3 stays as it is, so there the figures are
# only printed. At four lanes every hop over the limit must be buffered.
SCAN_HOP_LIMIT := $(shell sed -n 's/^if {$$design eq "czt_engine_l4"} { set scan_hop_limit \([0-9.]*\) }$$/\1/p' $(SETTINGS))
scan_hops_cmd   = python3 scripts/check_scan_hops.py --settings $(SETTINGS) --level $(LEVEL) \
                  --chains $(FLOW_DIR)/scan_chains.txt

.PHONY: scan_hops check_scan_hops check_scan_hops_cases

scan_hops:
	$(scan_hops_cmd) --limit $(SCAN_HOP_LIMIT) --measure $(FLOW_DIR)/final.def

check_scan_hops:
	@test "$(LEVEL)" = czt_engine_l4 || { echo "check_scan_hops FAIL: the eight-lane hops are measured by make scan_hops"; exit 1; }
	$(scan_hops_cmd) $(FLOW_DIR)/final.def

# The routed layout with the buffer of its longest hop turned into a delay
# cell, a chain list with two flip-flops of a chain swapped and a missing
# layout must each fail.
HOP_CASES = $(FLOW_DIR)/check_cases/scan_hops

check_scan_hops_cases:
	@test "$(LEVEL)" = czt_engine_l4 || { echo "check_scan_hops_cases FAIL: the cases are of czt_engine_l4"; exit 1; }
	mkdir -p $(HOP_CASES)
	$(scan_hops_cmd) $(FLOW_DIR)/final.def > $(HOP_CASES)/routed.txt
	buffer=$$(sed -n 's/^check_scan_hops: longest hop .*, buffered by \([^ ,]*\)$$/\1/p' $(HOP_CASES)/routed.txt); \
	test -n "$$buffer" && \
	sed -E "s/^( *- $$buffer) sg13g2_buf_[0-9]+ /\1 sg13g2_dlygate4sd3_1 /" $(FLOW_DIR)/final.def > $(HOP_CASES)/unbuffered.def
	! cmp -s $(FLOW_DIR)/final.def $(HOP_CASES)/unbuffered.def
	! $(scan_hops_cmd) $(HOP_CASES)/unbuffered.def > $(HOP_CASES)/unbuffered.txt
	grep -q '^check_scan_hops: FAIL 1 hops over .* um have no buffer' $(HOP_CASES)/unbuffered.txt
	awk 'NR == 1 { first = $$4; $$4 = $$5; $$5 = first } { print }' $(FLOW_DIR)/scan_chains.txt > $(HOP_CASES)/scan_chains_swapped.txt
	! python3 scripts/check_scan_hops.py --settings $(SETTINGS) --level $(LEVEL) --chains $(HOP_CASES)/scan_chains_swapped.txt \
	    $(FLOW_DIR)/final.def > $(HOP_CASES)/swapped.txt
	grep -q '^check_scan_hops: FAIL chain scan_in\[0\]: .* takes its scan data from' $(HOP_CASES)/swapped.txt
	! $(scan_hops_cmd) $(HOP_CASES)/no_such.def > $(HOP_CASES)/missing.txt
	grep -q '^check_scan_hops: FAIL DEF .*no_such.def is missing' $(HOP_CASES)/missing.txt
	@echo "check_scan_hops_cases: the unbuffered hop, the swapped chain list and the missing layout fail"

# The scan shift takes czt_engine as the top unless told another.
SCAN_TOP = $(if $(filter-out czt_engine,$(LEVEL)), --top $(LEVEL))

# Scan shift of the routed netlist with two chains' outputs swapped in a
# copy of its chain list: every chain of the swapped pair must fail.
check_scan_cases: final
	mkdir -p $(FLOW_DIR)/scan_swapped
	awk 'NR == 1 { first = $$2 } NR == 3 { third = $$2 } { line[NR] = $$0 } \
	    END { sub(/ scan_out\[[0-9]+\] /, " " third " ", line[1]); sub(/ scan_out\[[0-9]+\] /, " " first " ", line[3]); \
	          for (n = 1; n <= NR; n++) print line[n] }' \
	    $(FLOW_DIR)/scan_chains.txt > $(FLOW_DIR)/scan_swapped/scan_chains.txt
	! python3 scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_swapped/scan_chains.txt \
	    --work $(FLOW_DIR)/scan_swapped --threads $(THREADS)$(SCAN_TOP) > $(FLOW_DIR)/scan_swapped/result.txt
	grep -q '^scan_in\[0\] -> scan_out\[2\]: .* bits wrong' $(FLOW_DIR)/scan_swapped/result.txt
	grep -q '^scan_in\[2\] -> scan_out\[0\]: .* bits wrong' $(FLOW_DIR)/scan_swapped/result.txt

# ------------------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------------------
picture: detailed_place
	PICTURE_DEF=$(FLOW_DIR)/detailed_place.def PICTURE_PNG=$(FLOW_DIR)/detailed_place.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# The README's picture of the delivered layout, the ECO'd one, written into
# doc/
layout_picture: metal_eco
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1

# The derivative's routed layout at its RTL freeze, written into doc/
layout_picture_l4:
	$(MAKE) -s final LEVEL=czt_engine_l4 FLOW_DIR=build/flow_l4
	PICTURE_DEF=build/flow_l4/final.def PICTURE_PNG=doc/layout_l4.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/flow_l4/logs/layout_picture.log 2>&1

clean:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
include tools/checks.mk
include tools/reset_x.mk
include tools/views.mk
include tools/probes.mk
include tools/eco.mk
include tools/power_window.mk
include tools/power.mk
include mk/area.mk
include mk/supply.mk

KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: ci check_layout check_layout_cases check_radar_resets check_script_cases

ci:
	bash scripts/ci.sh

TIE_DISTANCE := $(shell awk '$$1 == "set" && $$2 == "tie_share_distance" { print $$3 }' $(SETTINGS))

check_layout: final_timing
	LEFS="$(KIT_LEFS)" DEF=$(FLOW_DIR)/final.def REPORTS=$(FLOW_DIR)/reports PENDING=signoff/pending TIE_DISTANCE=$(TIE_DISTANCE) \
	    openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_DIR)/logs/check_layout.log 2>&1 \
	    || { grep -E "FAIL|unrouted|unconnected" $(FLOW_DIR)/logs/check_layout.log; exit 1; }
	@grep -E "PASS|listed" $(FLOW_DIR)/logs/check_layout.log

# On the synthesized netlist, or on the routed one with
# RESET_NETLIST=$(FLOW_DIR)/final.v, whose flip-flops share tie cells
RESET_NETLIST ?= $(FLOW_DIR)/synth.v

check_radar_resets: synth
	LIBS="$(SLOW_LIBS)" NETLIST=$(RESET_NETLIST) TOP=$(LEVEL) SDC=$(FUNC_SDC) \
	    sta -no_init -exit scripts/check_radar_resets.tcl > $(FLOW_DIR)/logs/check_radar_resets.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/check_radar_resets.log; exit 1; }
	@tail -n 1 $(FLOW_DIR)/logs/check_radar_resets.log

# The routed layout with reports that are clean but for global route
# overflow must fail on the overflow alone, and with a tie distance of 5 um
# on the far ties alone.
check_layout_cases: final_timing
	! LEFS="$(KIT_LEFS)" DEF=$(FLOW_DIR)/final.def REPORTS=tests/cases/layout_overflow_reports PENDING=/dev/null \
	    TIE_DISTANCE=$(TIE_DISTANCE) openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_DIR)/logs/check_layout_cases.log 2>&1
	grep -q "^FAIL: global routes over capacity on 5 gcell edges" $(FLOW_DIR)/logs/check_layout_cases.log
	test "$$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_layout_cases.log)" -eq 1
	! LEFS="$(KIT_LEFS)" DEF=$(FLOW_DIR)/final.def REPORTS=$(FLOW_DIR)/reports PENDING=/dev/null \
	    TIE_DISTANCE=5.0 openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_DIR)/logs/check_layout_ties.log 2>&1
	grep -q "^FAIL: [0-9]* flip-flop tie loads lie farther than 5.0 um from their tie" $(FLOW_DIR)/logs/check_layout_ties.log
	test "$$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_layout_ties.log)" -eq 1

# The project's own checks, each on a bad input that it must reject.
check_script_cases:
	! LEFS="$(KIT_LEFS)" DEF=tests/cases/floorplan_flipped_bank.def REPORTS=tests/cases/layout_bad_reports \
	    PENDING=/dev/null openroad -exit -no_init scripts/check_layout.tcl > /dev/null 2>&1
	! LIBS="$(SLOW_LIBS)" NETLIST=tests/cases/radar_async_reset.v TOP=czt_engine SDC=tests/cases/radar_async_reset.sdc \
	    sta -no_init -exit scripts/check_radar_resets.tcl > /dev/null 2>&1
	python3 tests/cases/spare_cases.py $(SPARE_CASES)
	! LEFS="$(KIT_LEFS)" DEF=$(SPARE_CASES)/layout_spare_ties.def REPORTS=tests/cases/layout_overflow_reports \
	    PENDING=/dev/null TIE_DISTANCE=8.0 openroad -exit -no_init scripts/check_layout.tcl > $(SPARE_CASES)/layout_ties.log 2>&1
	grep -q "^spare tie loads left out: [1-9]" $(SPARE_CASES)/layout_ties.log
	! grep -q "tie loads lie farther\|mix spare and design" $(SPARE_CASES)/layout_ties.log
	! LEFS="$(KIT_LEFS)" DEF=$(SPARE_CASES)/layout_spare_tie_shared.def REPORTS=tests/cases/layout_overflow_reports \
	    PENDING=/dev/null TIE_DISTANCE=8.0 openroad -exit -no_init scripts/check_layout.tcl > $(SPARE_CASES)/layout_shared.log 2>&1
	grep -q "^FAIL: 1 tie loads mix spare and design cells, such as u_core.other_reg/RESET_B" $(SPARE_CASES)/layout_shared.log
	LIBS="$(SLOW_LIBS)" NETLIST=$(SPARE_CASES)/radar_spare_flop.v TOP=czt_engine SDC=tests/cases/radar_async_reset.sdc \
	    sta -no_init -exit scripts/check_radar_resets.tcl > $(SPARE_CASES)/radar_spare.log 2>&1
	grep -q "^spare flip-flops left out: 1" $(SPARE_CASES)/radar_spare.log
	! LIBS="$(SLOW_LIBS)" NETLIST=$(SPARE_CASES)/radar_spare_clocked.v TOP=czt_engine SDC=tests/cases/radar_async_reset.sdc \
	    sta -no_init -exit scripts/check_radar_resets.tcl > $(SPARE_CASES)/radar_clocked.log 2>&1
	grep -q "^FAIL: 1 spare flip-flops are clocked by clk" $(SPARE_CASES)/radar_clocked.log
	$(call reset_x_cmd,$(SPARE_CASES)/reset_x_spare.v,$(SPARE_CASES)/reset_x_spare) > $(SPARE_CASES)/reset_x_spare.out
	! $(call reset_x_cmd,$(SPARE_CASES)/reset_x_spare_unreset.v,$(SPARE_CASES)/reset_x_unreset) \
	    > $(SPARE_CASES)/reset_x_unreset.out
	grep -q '^RESET X FAIL: m_axis_tvalid unknown' $(SPARE_CASES)/reset_x_unreset.out

# ------------------------------------------------------------------------------
# ECO of finding R7
# ------------------------------------------------------------------------------
# The patched RTL and benches, the reference synthesis of them and the logic
# difference between the base's routed netlist and that reference. Every
# stage of the ECO keeps its logs in ECO_DIR, and the base is only read.
ECO_TARGETS = eco_rtl eco_synth eco_difference eco_difference_cases eco_apply eco_equiv eco_ring_bench eco_probes
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = rtl tb/czt_engine_tb.sv tb/czt_engine_bench.svh tb/czt_engine_probe_tb.sv tb/units/ring
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PATCH_VERSION := $(shell patch --version 2>/dev/null | head -n 1)

$(ECO_TARGETS): override FLOW_DIR := $(ECO_DIR)

.PHONY: $(ECO_TARGETS)

ECO_INPUTS  = $(DESIGN) $(shell find $(ECO_SOURCES) -type f -not -path '*/obj_*' | sort) $(ECO_PATCHES) scripts/eco_design.py
ECO_RTL_CMD = python3 scripts/eco_design.py --design $(DESIGN) --patches $(ECO_PATCHES) \
              --copy $(ECO_DIR)/rtl --output $(ECO_DIR)/design.json $(ECO_SOURCES)

eco_rtl:
	$(call stage,$(ECO_DIR)/design.json,$(ECO_INPUTS),$(ECO_RTL_CMD),$(PATCH_VERSION))

eco_difference_cmd = python3 scripts/eco_difference.py --base $(ECO_BASE) --reference $(1) \
                     --liberty $(ECO_LIBERTY) --output $(2)

eco_difference: eco_synth
	$(call stage,$(ECO_DIR)/difference.json,$(ECO_BASE) $(ECO_DIR)/synth.v scripts/eco_difference.py $(ECO_LIBERTY),$(call eco_difference_cmd,$(ECO_DIR)/synth.v,$(ECO_DIR)/difference.json),)
	@sed -n '/^points compared/,$$p' $(ECO_DIR)/logs/difference.out

# The reference with one gate outside the R7 logic changed, a NAND2 turned
# into a NOR2: the script must report that point as an unexpected difference
# and fail.
eco_difference_cases: eco_synth
	mkdir -p $(ECO_DIR)/cases
	python3 scripts/eco_difference.py --mutate $(ECO_DIR)/synth.v $(ECO_DIR)/cases/mutant.v \
	    --liberty $(ECO_LIBERTY) > $(ECO_DIR)/cases/mutate.txt
	! $(call eco_difference_cmd,$(ECO_DIR)/cases/mutant.v,$(ECO_DIR)/cases/difference.json) > $(ECO_DIR)/cases/mutant.txt 2>&1
	grep -q '^FAIL unexpected difference at ' $(ECO_DIR)/cases/mutant.txt
	@grep '^FAIL' $(ECO_DIR)/cases/mutant.txt | head -n 3

# The base netlist with the difference applied as text, for the proof
# against the patched RTL
ECO_APPLY_CMD = python3 scripts/eco_difference.py --apply $(ECO_DIR)/difference.json $(ECO_BASE) $(ECO_DIR)/applied.v \
                --liberty $(ECO_LIBERTY)

eco_apply: eco_difference
	$(call stage,$(ECO_DIR)/applied.v,$(ECO_BASE) $(ECO_DIR)/difference.json scripts/eco_difference.py,$(ECO_APPLY_CMD),)

# The ring node's unit benches on the patched copy
eco_ring_bench: eco_rtl
	bash $(ECO_DIR)/rtl/tb/units/ring/run.sh

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------
# The logic difference wired into the spare cells of the routed base, on the
# metal and via layers alone. ECO_DIR then serves as a flow folder for the
# GDS, the parasitics and the timing of the result; the base is only read.
ECO_DIR        ?= $(FLOW_DIR)/../eco
ECO_DIR        := $(ECO_DIR)
ECO_DIFFERENCE ?= $(ECO_DIR)/difference.json
ECO_BASE_DIR   := $(FLOW_DIR)

ECO_TIMING_TARGETS = $(addprefix eco_timing_,$(TIMING_RUNS))
METAL_ECO_TARGETS  = metal_eco eco_gds eco_extract eco_timing eco_layers layer_difference_cases $(ECO_TIMING_TARGETS)

$(METAL_ECO_TARGETS): override FLOW_DIR := $(ECO_DIR)

.PHONY: $(METAL_ECO_TARGETS)

METAL_ECO_INPUTS = $(ECO_BASE_DIR)/fill.odb $(ECO_DIFFERENCE) $(SETTINGS) flow/metal_eco.tcl $(FUNC_SDC)
METAL_ECO_CMD    = env FLOW_DIR=$(ECO_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_DIFFERENCE=$(ECO_DIFFERENCE) $(call pnr_cmd,metal_eco)

# The difference is derived first where it is the one that eco_difference
# writes. A difference given by path is taken as it stands.
METAL_ECO_DIFFERENCE = $(if $(filter $(abspath $(ECO_DIR)/difference.json),$(abspath $(ECO_DIFFERENCE))),eco_difference,$(ECO_DIFFERENCE))

metal_eco: $(METAL_ECO_DIFFERENCE)
	$(call stage,$(ECO_DIR)/metal_eco.odb,$(METAL_ECO_INPUTS),$(METAL_ECO_CMD),$(PNR_VERSION))
	@cat $(ECO_DIR)/reports/metal_eco_summary.rpt

eco_gds: metal_eco
	sed 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(ECO_DIR)/klayout.lyt
	$(call stage,$(ECO_DIR)/final.gds,$(ECO_DIR)/final.def $(ECO_DIR)/klayout.lyt $(GDS_CELLS),env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=czt_engine -rd in_def=$(ECO_DIR)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_DIR)/final.gds -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py,$(shell klayout -v))

eco_extract: metal_eco
	$(call stage,$(ECO_DIR)/reports/parasitics.rpt,$(ECO_DIR)/final.def $(SETTINGS) flow/extract.tcl,env FLOW_DIR=$(ECO_DIR) openroad -threads $(THREADS) -exit -no_splash flow/extract.tcl,$(OPENROAD_VERSION))

$(ECO_TIMING_TARGETS): eco_timing_%: eco_extract
	$(call stage,$(ECO_DIR)/reports/timing_$*.rpt,$(TIMING_INPUTS),env FLOW_DIR=$(ECO_DIR) $(call timing_cmd,$*),$(OPENROAD_VERSION))

# The base folder and ECO_DIR go to the inner make by name, because this
# target's FLOW_DIR is ECO_DIR.
eco_timing: eco_extract
	$(MAKE) -s -j 3 FLOW_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) ECO_DIFFERENCE=$(ECO_DIFFERENCE) $(ECO_TIMING_TARGETS)
	cat $(foreach run,$(TIMING_RUNS),$(ECO_DIR)/reports/timing_$(run).rpt) > $(ECO_DIR)/reports/final_summary.rpt
	@cat $(ECO_DIR)/reports/final_summary.rpt

# Masks of the ECO'd GDS that differ from the base's; any layer other than
# metal and via fails.
eco_layers: eco_gds
	taskset -c $(CPUS) python3 scripts/layer_difference.py $(ECO_BASE_DIR)/final.gds $(ECO_DIR)/final.gds > $(ECO_DIR)/reports/layer_difference.rpt \
	    || { cat $(ECO_DIR)/reports/layer_difference.rpt; exit 1; }
	@cat $(ECO_DIR)/reports/layer_difference.rpt

# The layer check on its own cases: a moved wire passes, and a moved
# diffusion shape, a moved cell, a broken file and a missing one fail.
LAYER_CASES = $(ECO_DIR)/layer_cases

layer_difference_cases:
	python3 tests/cases/layer_gds.py $(LAYER_CASES)
	python3 scripts/layer_difference.py $(LAYER_CASES)/layer_base.gds $(LAYER_CASES)/layer_wire_moved.gds > $(LAYER_CASES)/wire_moved.txt
	grep -q '^masks that differ: Metal2$$' $(LAYER_CASES)/wire_moved.txt
	! python3 scripts/layer_difference.py $(LAYER_CASES)/layer_base.gds $(LAYER_CASES)/layer_activ_moved.gds > $(LAYER_CASES)/activ_moved.txt
	grep -q '^FAIL layers other than metal and via differ: Activ.drawing (1/0)$$' $(LAYER_CASES)/activ_moved.txt
	! python3 scripts/layer_difference.py $(LAYER_CASES)/layer_base.gds $(LAYER_CASES)/layer_cell_moved.gds > $(LAYER_CASES)/cell_moved.txt
	grep -q '^FAIL layers other than metal and via differ: .*GatPoly' $(LAYER_CASES)/cell_moved.txt
	! python3 scripts/layer_difference.py $(LAYER_CASES)/layer_base.gds $(LAYER_CASES)/layer_broken.gds > $(LAYER_CASES)/broken.txt
	grep -q 'layer_broken.gds: unreadable' $(LAYER_CASES)/broken.txt
	! python3 scripts/layer_difference.py $(LAYER_CASES)/layer_base.gds $(LAYER_CASES)/no_such.gds > $(LAYER_CASES)/missing.txt
	grep -q 'no_such.gds: no such file' $(LAYER_CASES)/missing.txt

# ------------------------------------------------------------------------------
# Release 1.3 as taped out
# ------------------------------------------------------------------------------
# The eight-lane base is the tape-out database and the R7 ECO is made on it,
# so both routed DEFs must rebuild byte for byte (run record 09).
RELEASE_BASE_MD5 := 86ca5519573aab0de12c8dcdda74986b
RELEASE_ECO_MD5  := 10c0d8437b5c927fe4368cfebc25b4a8

.PHONY: release_defs release_defs_cases

release_defs: final metal_eco
	python3 scripts/check_release_defs.py base=$(FLOW_DIR)/final.def=$(RELEASE_BASE_MD5) \
	    eco=$(ECO_DIR)/final.def=$(RELEASE_ECO_MD5)

# One changed coordinate in a copy of the base DEF, and a missing file, must fail.
RELEASE_CASES = $(FLOW_DIR)/release_cases

release_defs_cases: final
	mkdir -p $(RELEASE_CASES)
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(FLOW_DIR)/final.def > $(RELEASE_CASES)/changed.def
	! cmp -s $(FLOW_DIR)/final.def $(RELEASE_CASES)/changed.def
	! python3 scripts/check_release_defs.py base=$(RELEASE_CASES)/changed.def=$(RELEASE_BASE_MD5) > $(RELEASE_CASES)/changed.txt
	grep -q '^FAIL base: .* has MD5 .*, release $(RELEASE_BASE_MD5)$$' $(RELEASE_CASES)/changed.txt
	! python3 scripts/check_release_defs.py eco=$(RELEASE_CASES)/no_such.def=$(RELEASE_ECO_MD5) > $(RELEASE_CASES)/missing.txt
	grep -q '^FAIL eco: no such file' $(RELEASE_CASES)/missing.txt
	@head -n 1 $(RELEASE_CASES)/changed.txt

# ------------------------------------------------------------------------------
# R7 in the four-lane level
# ------------------------------------------------------------------------------
# The derivative carries R7 in its own copies of the ring node and its radar
# port. Each copy must equal the eight-lane file with the R7 patch applied
# and the module renamed, and the ring node's unit bench with its R7 patch
# runs on the copies.
R7_RENAME = --rename czt_ring_node=czt_ring_node_l4 --rename czt_ring_radar_port=czt_ring_radar_port_l4
R7_COPIES = rtl/czt_ring_node.sv=rtl/czt_ring_node_l4.sv rtl/czt_ring_radar_port.sv=rtl/czt_ring_radar_port_l4.sv
RING_L4_DIR = build/ring_l4

.PHONY: level_copies level_copies_cases ring_bench_l4 ring_bench_l4_cases

level_copies:
	python3 scripts/level_copies.py --patch eco/r7_kernel_write_gate.patch $(R7_RENAME) $(R7_COPIES)

# A copy with one changed line must fail.
level_copies_cases:
	mkdir -p $(RING_L4_DIR)/cases
	sed 's/held_index\[2:1\] == 2.(q)/held_index[2:1] != 2'"'"'(q)/' rtl/czt_ring_radar_port_l4.sv > $(RING_L4_DIR)/cases/czt_ring_radar_port_l4.sv
	! cmp -s rtl/czt_ring_radar_port_l4.sv $(RING_L4_DIR)/cases/czt_ring_radar_port_l4.sv
	! python3 scripts/level_copies.py --patch eco/r7_kernel_write_gate.patch $(R7_RENAME) \
	    rtl/czt_ring_radar_port.sv=$(RING_L4_DIR)/cases/czt_ring_radar_port_l4.sv > $(RING_L4_DIR)/cases/changed.txt
	grep -q '^FAIL $(RING_L4_DIR)/cases/czt_ring_radar_port_l4.sv differs' $(RING_L4_DIR)/cases/changed.txt

ring_bench_l4: level_copies
	python3 scripts/level_copies.py --patch eco/r7_ring_unit_bench.patch $(R7_RENAME) \
	    --write $(RING_L4_DIR)/bench tb/units/ring/tb_czt_ring_node.sv
	sed -e 's|^rtl/czt_ring_radar_port.sv$$|rtl/czt_ring_radar_port_l4.sv|' -e 's|^rtl/czt_ring_node.sv$$|rtl/czt_ring_node_l4.sv|' \
	    -e 's|^tb/units/ring/tb_czt_ring_node.sv$$|$(RING_L4_DIR)/bench/tb_czt_ring_node.sv|' tb/units/ring/ring.f > $(RING_L4_DIR)/ring.f
	RING_LIST=$(RING_L4_DIR)/ring.f RING_BUILD=$(RING_L4_DIR) bash tb/units/ring/run.sh

# The bench must fail on a radar port whose kernel write opens all four gates.
ring_bench_l4_cases: ring_bench_l4
	mkdir -p $(RING_L4_DIR)/cases
	sed 's/assign kernel_write_next\[q\] = take_kernel .*;/assign kernel_write_next[q] = take_kernel;/' \
	    rtl/czt_ring_radar_port_l4.sv > $(RING_L4_DIR)/cases/all_gates_radar_port.sv
	! cmp -s rtl/czt_ring_radar_port_l4.sv $(RING_L4_DIR)/cases/all_gates_radar_port.sv
	sed 's|^rtl/czt_ring_radar_port_l4.sv$$|$(RING_L4_DIR)/cases/all_gates_radar_port.sv|' $(RING_L4_DIR)/ring.f > $(RING_L4_DIR)/cases/ring.f
	! RING_LIST=$(RING_L4_DIR)/cases/ring.f RING_BUILD=$(RING_L4_DIR)/cases bash tb/units/ring/run.sh > $(RING_L4_DIR)/cases/all_gates.txt
	grep -q '^fail' $(RING_L4_DIR)/cases/all_gates.txt
	@grep -m 2 '^fail' $(RING_L4_DIR)/cases/all_gates.txt
