# ==============================================================================
# power_window.mk : event times of the workload run on the RTL
# ==============================================================================
LEVEL    ?= czt_engine
DESIGN   ?= design.json
FLOW_DIR ?= build/flow
PDK_ROOT ?= /opt/pdk

POWER_WINDOW_WORK    ?= $(FLOW_DIR)/power_window
POWER_WINDOW_CPUS    ?= 10-11
POWER_WINDOW_THREADS ?= 2
POWER_WINDOW_TIMEOUT ?= 300
POWER_WINDOW_CONFIG  ?= signoff/$(LEVEL).toml

# The level's RTL and its bench top with the files that hold it
POWER_WINDOW_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
POWER_WINDOW_BENCH  := $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
                           print(bench["top"], " ".join(bench["files"]))' $(DESIGN))
POWER_WINDOW_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_WINDOW_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_WINDOW_FILES   = $(POWER_WINDOW_RTL) \
                       $(POWER_WINDOW_CELLS)/sg13g2_udp.v \
                       $(POWER_WINDOW_CELLS)/sg13g2_stdcell.v \
                       $(POWER_WINDOW_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                       $(POWER_WINDOW_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(POWER_WINDOW_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                       $(POWER_WINDOW_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(wordlist 2,$(words $(POWER_WINDOW_BENCH)),$(POWER_WINDOW_BENCH)) tb/power_window_tb.sv

# The workload as the sign-off's power check runs it, with the ring at its
# signed-off 40 ns
POWER_WINDOW_LOG = $(POWER_WINDOW_WORK)/workload.log

.PHONY: power_window_run power_window power_window_cases

power_window_run:
	@mkdir -p $(POWER_WINDOW_WORK)
	@for f in $(POWER_WINDOW_FILES); do test -f $$f || { echo "power_window FAIL: missing $$f"; exit 1; }; echo $$f; done \
	    > $(POWER_WINDOW_WORK)/files.f
	taskset -c $(POWER_WINDOW_CPUS) timeout $(POWER_WINDOW_TIMEOUT) \
	    poppy sim -f $(POWER_WINDOW_WORK)/files.f --top power_window_tb --seed 1 --timescale 1ns/1ps -nospecify \
	    +define+BENCH_TOP=$(firstword $(POWER_WINDOW_BENCH)) \
	    --threads $(POWER_WINDOW_THREADS) --build-threads $(POWER_WINDOW_THREADS) \
	    +test=workload +ring_ns=40 +period_ns=6.667 > $(POWER_WINDOW_LOG) 2>&1

power_window: power_window_run
	python3 scripts/power_window.py $(POWER_WINDOW_CONFIG) $(POWER_WINDOW_LOG)

# A window that starts on the second TLAST, and a log without its first
# event, must both fail.
power_window_cases: power_window_run
	sed 's/^from_ns .*/from_ns  = 213667.350/' $(POWER_WINDOW_CONFIG) > $(POWER_WINDOW_WORK)/late_start.toml
	! python3 scripts/power_window.py $(POWER_WINDOW_WORK)/late_start.toml $(POWER_WINDOW_LOG)
	grep -v 'EVENT tlast 1 ' $(POWER_WINDOW_LOG) > $(POWER_WINDOW_WORK)/first_tlast_lost.log
	! python3 scripts/power_window.py $(POWER_WINDOW_CONFIG) $(POWER_WINDOW_WORK)/first_tlast_lost.log
