# ==============================================================================
# reset_x.mk : four-state reset check of the flow's netlists
# ==============================================================================
FLOW_DIR ?= build/flow
PDK_ROOT ?= /opt/pdk

NETLIST          ?= $(FLOW_DIR)/final.v
WORK             ?= $(FLOW_DIR)/reset_x
RESET_X_CPUS     ?= 12-13
RESET_X_THREADS  ?= 2
RESET_X_TIMEOUT  ?= 180
RESET_X_PLUSARGS ?=

RESET_X_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_X_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_MODELS = $(RESET_X_CELLS)/sg13g2_udp.v \
                 $(RESET_X_CELLS)/sg13g2_stdcell.v \
                 $(RESET_X_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(RESET_X_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(RESET_X_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(RESET_X_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Flip-flops start at X. Paths and timing checks are off, so the clock tree
# has no delay and the check judges values, not timing.
reset_x_cmd = python3 scripts/reset_x_check.py --netlist $(1) --work $(2) \
              --models $(RESET_X_MODELS) --timeout $(RESET_X_TIMEOUT) -- \
              taskset -c $(RESET_X_CPUS) poppy sim -f files.f --top reset_x_tb --seed 1 -nospecify \
              --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) $(RESET_X_PLUSARGS)

.PHONY: reset_x_check reset_x_cases

# The netlist as it lies, without bringing the flow up to date
reset_x_check:
	$(call reset_x_cmd,$(NETLIST),$(WORK))

# The stand-in with an unreset m_axis_tvalid must fail on that output, and a
# missing netlist must fail too.
reset_x_cases:
	mkdir -p $(WORK)/cases
	! $(call reset_x_cmd,tests/cases/reset_x_unreset.v,$(WORK)/cases/unreset) > $(WORK)/cases/unreset.out
	grep -q '^RESET X FAIL: m_axis_tvalid unknown' $(WORK)/cases/unreset.out
	! $(call reset_x_cmd,$(WORK)/cases/missing.v,$(WORK)/cases/missing) > $(WORK)/cases/missing.out
	grep -q '^reset X check FAIL: missing input' $(WORK)/cases/missing.out
	@echo "reset X cases: the unreset stand-in and the missing netlist fail"
