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

# The testbench instantiates czt_engine. At another level its top takes
# that place in a copy of the testbench.
RESET_X_TOP ?= $(filter-out czt_engine,$(LEVEL))

# Flip-flops start at X. Paths and timing checks are off, so the clock tree
# has no delay and the check judges values, not timing. $(3) holds more
# options of the script.
reset_x_cmd = python3 scripts/reset_x_check.py --netlist $(1) --work $(2)$(if $(3), $(3)) \
              --models $(RESET_X_MODELS) --timeout $(RESET_X_TIMEOUT) -- \
              taskset -c $(RESET_X_CPUS) poppy sim -f files.f --top reset_x_tb --seed 1 -nospecify \
              --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) $(RESET_X_PLUSARGS)

.PHONY: reset_x_check reset_x_cases reset_x_top_cases

# The netlist as it lies, without bringing the flow up to date
reset_x_check:
	$(call reset_x_cmd,$(NETLIST),$(WORK),$(if $(RESET_X_TOP),--top $(RESET_X_TOP)))

# The stand-in with an unreset m_axis_tvalid must fail on that output, and a
# missing netlist must fail too.
reset_x_cases:
	mkdir -p $(WORK)/cases
	! $(call reset_x_cmd,tests/cases/reset_x_unreset.v,$(WORK)/cases/unreset) > $(WORK)/cases/unreset.out
	grep -q '^RESET X FAIL: m_axis_tvalid unknown' $(WORK)/cases/unreset.out
	! $(call reset_x_cmd,$(WORK)/cases/missing.v,$(WORK)/cases/missing) > $(WORK)/cases/missing.out
	grep -q '^reset X check FAIL: missing input' $(WORK)/cases/missing.out
	@echo "reset X cases: the unreset stand-in and the missing netlist fail"

# The unreset stand-in renamed to czt_engine_l4 must fail on that output in
# the testbench copy, and fail to build in the testbench as it stands. A
# testbench without a dut instance must fail before the simulator starts.
TOP_CASES = $(WORK)/top_cases

reset_x_top_cases:
	mkdir -p $(TOP_CASES)
	sed 's/^module czt_engine (/module czt_engine_l4 (/' tests/cases/reset_x_unreset.v > $(TOP_CASES)/unreset_l4.v
	grep -q '^module czt_engine_l4 (' $(TOP_CASES)/unreset_l4.v
	! $(call reset_x_cmd,$(TOP_CASES)/unreset_l4.v,$(TOP_CASES)/copy,--top czt_engine_l4) > $(TOP_CASES)/copy.out
	grep -q '^RESET X FAIL: m_axis_tvalid unknown' $(TOP_CASES)/copy.out
	! $(call reset_x_cmd,$(TOP_CASES)/unreset_l4.v,$(TOP_CASES)/no_copy) > $(TOP_CASES)/no_copy.out
	grep -q '^reset X check FAIL: simulator exit code' $(TOP_CASES)/no_copy.out
	! $(call reset_x_cmd,$(TOP_CASES)/unreset_l4.v,$(TOP_CASES)/no_dut,--top czt_engine_l4 \
	    --testbench tests/cases/reset_x_unreset.v) > $(TOP_CASES)/no_dut.out
	grep -q '^reset X check FAIL: tests/cases/reset_x_unreset.v holds 0 dut instances' $(TOP_CASES)/no_dut.out
	@echo "reset X top cases: the renamed stand-in fails in the copy and without it, a testbench without dut fails"
