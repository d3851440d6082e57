# ==============================================================================
# views.mk : abstract, timing and parasitic views for the chip top
# ==============================================================================
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_TARGETS := $(addprefix view_,$(VIEW_CORNERS))
VIEW_DIR      = $(FLOW_DIR)/views
VIEWS_SDC    := constraints/czt_engine_views.sdc
VIEW_INPUTS   = $(FLOW_DIR)/fill.odb $(FLOW_DIR)/reports/parasitics.rpt $(FLOW_DIR)/final.def $(SETTINGS) \
                flow/views.tcl $(VIEWS_SDC) $(FUNC_SDC) $(SIGNOFF_SDC_HELPER)

views_cmd = env VIEW_CORNER=$(1) laypnr -exit -no_splash -threads $(THREADS) \
            -log $(FLOW_DIR)/logs/views_$(1).log flow/views.tcl
shift_view_cmd = laypnr -exit -no_splash -threads $(THREADS) -log $(FLOW_DIR)/logs/views_shift.log \
                 flow/shift_constraints.tcl

.PHONY: views $(VIEW_TARGETS) check_views check_views_cases

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
views: $(VIEW_TARGETS)

# The views are named for the level. The stage logs of their sessions are
# named views_*, apart from those of the layout stages in a flow folder that
# the hand-off only reads.
view_stage = $(subst /logs/$(basename $(notdir $(1))).out,/logs/views_$(basename $(notdir $(1))).out,$(call stage,$(1),$(2),$(3),$(4)))

# One session a corner, each with only its own libraries and parasitics
# loaded. The slow session also writes the LEF.
$(VIEW_TARGETS): view_%: extract
	$(call view_stage,$(VIEW_DIR)/$(LEVEL)_$*.lib,$(VIEW_INPUTS),$(call views_cmd,$*),$(PNR_VERSION))

# The sessions run in turn on the pinned CPUs.
view_typ_1p20V_25C: view_slow_1p08V_125C
view_fast_1p32V_m40C: view_typ_1p20V_25C

# The shift constraints as the routed layout resolves them, in a session of
# their own
.PHONY: view_shift_sdc
views: view_shift_sdc
view_shift_sdc: view_fast_1p32V_m40C
	$(call view_stage,$(VIEW_DIR)/$(LEVEL)_shift.sdc,$(VIEW_INPUTS) flow/shift_constraints.tcl $(SHIFT_SDC),$(shift_view_cmd),$(PNR_VERSION))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
view_lib   = $(VIEW_DIR)/$(LEVEL)_$(1).lib
check_view = python3 scripts/check_views.py --def $(FLOW_DIR)/final.def --lef $(VIEW_DIR)/$(LEVEL).lef \
             --slow $(call view_lib,slow_1p08V_125C) --typ $(call view_lib,typ_1p20V_25C)

check_views: views final
	$(check_view) --fast $(call view_lib,fast_1p32V_m40C)

# Broken copies of the real views, written at run time since each model is
# over a megabyte: the slow model given as the fast one, and a fast model
# without the m_axis_tlast pin. Each must fail for its own fault.
VIEW_CASES = $(FLOW_DIR)/check_views_cases

check_views_cases: views final
	mkdir -p $(VIEW_CASES)
	! $(check_view) --fast $(call view_lib,slow_1p08V_125C) > $(VIEW_CASES)/slow_as_fast.txt
	grep -q '^  fast Liberty: nominal 1.08 V, 125.0 C' $(VIEW_CASES)/slow_as_fast.txt
	grep -q '^  m_axis_tvalid clock_to_output: .* do not fall' $(VIEW_CASES)/slow_as_fast.txt
	awk '/^ *pin\("m_axis_tlast"\) *\{/ { drop = 1 } \
	    drop { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) drop = 0; next } { print }' \
	    $(call view_lib,fast_1p32V_m40C) > $(VIEW_CASES)/$(LEVEL)_fast_no_tlast.lib
	! grep -q 'pin("m_axis_tlast")' $(VIEW_CASES)/$(LEVEL)_fast_no_tlast.lib
	! $(check_view) --fast $(VIEW_CASES)/$(LEVEL)_fast_no_tlast.lib > $(VIEW_CASES)/missing_port.txt
	grep -q '^  fast Liberty: missing ports (1): m_axis_tlast$$' $(VIEW_CASES)/missing_port.txt
	@echo "check_views_cases: both broken copies rejected"

# ------------------------------------------------------------------------------
# View timing against the routed block
# ------------------------------------------------------------------------------
# Each view's port slacks and clock pin loads against the flat routed block at
# its corner, both timed by OpenSTA. The sessions run one thread each on their
# own CPUs, apart from the flow's.
VIEW_TIMING_CPUS = 12-14
VIEW_TIMING_DIR  = $(FLOW_DIR)/view_timing
check_view_timing_cmd = taskset -c $(VIEW_TIMING_CPUS) python3 scripts/check_view_timing.py --jobs 3 \
                        --view slow_1p08V_125C=$(call view_lib,slow_1p08V_125C) \
                        --view typ_1p20V_25C=$(call view_lib,typ_1p20V_25C)

.PHONY: check_view_timing check_view_timing_cases

check_view_timing: views
	$(check_view_timing_cmd) --view fast_1p32V_m40C=$(call view_lib,fast_1p32V_m40C) --work $(VIEW_TIMING_DIR)

# The slow model given as the fast one must fail on the fast corner's slacks.
check_view_timing_cases: views
	mkdir -p $(VIEW_CASES)
	! $(check_view_timing_cmd) --view fast_1p32V_m40C=$(call view_lib,slow_1p08V_125C) \
	    --work $(VIEW_TIMING_DIR)_slow_as_fast > $(VIEW_CASES)/timing_slow_as_fast.txt
	grep -q '^fast_1p32V_m40C  *stream_outputs  *setup .* FAIL$$' $(VIEW_CASES)/timing_slow_as_fast.txt
	grep -q '^check_view_timing: FAIL' $(VIEW_CASES)/timing_slow_as_fast.txt
	@echo "check_view_timing_cases: the slow view as the fast one rejected"
