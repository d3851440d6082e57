# ------------------------------------------------------------------
# power.mk   flow power of a stage in the workload window
# ------------------------------------------------------------------
FLOW_DIR ?= build/flow
PDK_ROOT ?= /opt/pdk

STAGE           ?= detailed_place
POWER_STAGES     = detailed_place cts global_route final
POWER_CONFIG    ?= signoff/czt_engine.toml
POWER_WORK      ?= $(FLOW_DIR)/power/$(STAGE)
POWER_REPORT     = $(FLOW_DIR)/reports/power_$(STAGE).rpt
POWER_CPUS      ?= 4-7
POWER_THREADS   ?= 4
POWER_TIMEOUT   ?= 900
POWER_PERIOD_NS  = 6.667

POWER_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MODELS = $(POWER_CELLS)/sg13g2_udp.v \
               $(POWER_CELLS)/sg13g2_stdcell.v \
               $(POWER_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(POWER_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(POWER_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(POWER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH  = tb/czt_engine_tb.sv tb/power_window_tb.sv

# The routed stage takes final.v and the extracted parasitics, the others a
# netlist written from their own database.
ifeq ($(STAGE),final)
POWER_NETLIST    = $(FLOW_DIR)/final.v
POWER_INPUTS     = $(FLOW_DIR)/fill.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/parasitics/typ.spef
POWER_PARASITICS = extracted ($(FLOW_DIR)/parasitics/typ.spef)
else
POWER_NETLIST    = $(POWER_WORK)/$(STAGE).v
POWER_INPUTS     = $(FLOW_DIR)/$(STAGE).odb
POWER_PARASITICS = $(if $(filter global_route,$(STAGE)),estimated from the global routes,estimated from the placement)
endif

power_pnr = env POWER_STAGE=$(STAGE) POWER_WORK=$(POWER_WORK) POWER_NETLIST=$(POWER_NETLIST) \
            taskset -c $(POWER_CPUS) laypnr -exit -no_splash -threads $(POWER_THREADS) flow/$(1).tcl \
            > $(POWER_WORK)/$(1).log 2>&1 || { tail -n 20 $(POWER_WORK)/$(1).log; exit 1; }

.PHONY: flow_power flow_power_activity flow_power_cases

# ------------------------------------------------------------------
# Activity of the stage netlist
# ------------------------------------------------------------------
# The run is cut at the end of the window, so its exit code is not its
# verdict: the status file must say that it reached the time limit or its
# own finish, and the activity must cover the window.
flow_power_activity:
	@case " $(POWER_STAGES) " in *" $(STAGE) "*) ;; \
	    *) echo "flow_power FAIL: no stage $(STAGE), give one of $(POWER_STAGES)"; exit 1;; esac
	@for f in $(POWER_INPUTS) $(POWER_MODELS) $(POWER_BENCH) $(POWER_CONFIG); do \
	    test -f $$f || { echo "flow_power FAIL: missing $$f"; exit 1; }; done
	@rm -rf $(POWER_WORK) $(POWER_REPORT)
	@mkdir -p $(POWER_WORK) $(FLOW_DIR)/reports
	@if [ "$(STAGE)" != final ]; then $(call power_pnr,power_netlist); fi
	@python3 scripts/power_activity.py netlist $(POWER_NETLIST) $(POWER_WORK)/simulated.v
	@for f in $(POWER_MODELS) $(POWER_WORK)/simulated.v $(POWER_BENCH); do echo $$f; done > $(POWER_WORK)/files.f
	@window=$$(python3 scripts/power_activity.py window $(POWER_CONFIG)) || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	echo "flow_power: $(STAGE) workload run, activity from $$1 to $$2 ps"; \
	taskset -c $(POWER_CPUS) timeout $(POWER_TIMEOUT) \
	    poppy sim -f $(POWER_WORK)/files.f --top power_window_tb --seed 1 --timescale 1ns/1ps -nospecify \
	    --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	    +test=workload +ring_ns=40 +period_ns=$(POWER_PERIOD_NS) \
	    --activity $(POWER_WORK)/nets.saif --activity-scope power_window_tb.u_bench.dut \
	    --activity-from $$1 -timeout $$2 --status $(POWER_WORK)/status.txt --status-ended \
	    > $(POWER_WORK)/simulation.log 2>&1; \
	ended=$$(sed -n 2p $(POWER_WORK)/status.txt 2>/dev/null | cut -d ' ' -f 1); \
	case "$$ended" in timeout|finish) ;; \
	    *) echo "flow_power FAIL: the run ended '$$(tr '\n' ' ' < $(POWER_WORK)/status.txt 2>/dev/null)'"; \
	       tail -n 20 $(POWER_WORK)/simulation.log; exit 1;; esac
	@! grep -E '^(BENCH FAIL|ERROR|FATAL)' $(POWER_WORK)/simulation.log
	@python3 scripts/power_activity.py pins --config $(POWER_CONFIG) --period-ns $(POWER_PERIOD_NS) \
	    --netlist $(POWER_NETLIST) $(POWER_WORK)/nets.saif $(POWER_WORK)/pins.saif

# ------------------------------------------------------------------
# Power of the stage
# ------------------------------------------------------------------
flow_power: flow_power_activity
	@$(call power_pnr,power)
	@python3 scripts/power_report.py --stage $(STAGE) --config $(POWER_CONFIG) --parasitics "$(POWER_PARASITICS)" \
	    $(POWER_WORK)/power.json $(POWER_WORK)/annotation.rpt $(POWER_REPORT)

# ------------------------------------------------------------------
# Check cases
# ------------------------------------------------------------------
# A window that ends after the workload run must fail on the activity's
# length, and a report with 90% of the pins annotated must fail.
flow_power_cases:
	mkdir -p $(FLOW_DIR)/power
	! $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) flow_power_activity STAGE=final POWER_CONFIG=tests/cases/power_window_after_run.toml \
	    POWER_WORK=$(FLOW_DIR)/power/cases/after_run > $(FLOW_DIR)/power/after_run.out 2>&1
	grep -q '^power activity FAIL: .* the window 212787.306 to 300000.000 ns' $(FLOW_DIR)/power/after_run.out
	! python3 scripts/power_report.py --stage final --config signoff/czt_engine.toml --parasitics none \
	    tests/cases/power_groups.json tests/cases/power_annotation_low.rpt $(FLOW_DIR)/power/annotation_low.rpt \
	    > $(FLOW_DIR)/power/annotation_low.out
	grep -q '^FAIL: 90.00% of the pins annotated' $(FLOW_DIR)/power/annotation_low.rpt
	@echo "flow power cases: the window after the run and the report at 90% annotation fail"

# ------------------------------------------------------------------
# Write data toggles of the four-lane level
# ------------------------------------------------------------------
# The workload run on the RTL counts the toggles of the write crossbar's
# bank registers and the port B data registers in sign-off's power window,
# by words that a bank writes and words that it does not. The sign-off
# run's activity and instance power convert them to power. The clock
# network of that run is written into the work folder first.
WRITE_TOGGLES_WORK    ?= $(FLOW_DIR)/write_toggles
WRITE_TOGGLES_RUN     ?= build/signoff/czt_engine_l4
WRITE_TOGGLES_CPUS    ?= $(POWER_WINDOW_CPUS)
WRITE_TOGGLES_THREADS ?= $(POWER_WINDOW_THREADS)
WRITE_TOGGLES_TIMEOUT ?= 1200
WRITE_TOGGLES_FILES    = $(filter-out tb/power_window_tb.sv,$(POWER_WINDOW_FILES)) tb/write_toggles_tb.sv

.PHONY: write_toggles_run write_toggles write_toggles_cases

write_toggles_run:
	@test "$(LEVEL)" = czt_engine_l4 || { echo "write_toggles FAIL: the toggle bench is of czt_engine_l4, not $(LEVEL)"; exit 1; }
	@mkdir -p $(WRITE_TOGGLES_WORK)
	@for f in $(WRITE_TOGGLES_FILES); do test -f $$f || { echo "write_toggles FAIL: missing $$f"; exit 1; }; echo $$f; done \
	    > $(WRITE_TOGGLES_WORK)/files.f
	taskset -c $(WRITE_TOGGLES_CPUS) timeout $(WRITE_TOGGLES_TIMEOUT) \
	    poppy sim -f $(WRITE_TOGGLES_WORK)/files.f --top write_toggles_tb --seed 1 --timescale 1ns/1ps -nospecify \
	    --threads $(WRITE_TOGGLES_THREADS) --build-threads $(WRITE_TOGGLES_THREADS) \
	    +test=workload +ring_ns=40 +period_ns=$(POWER_PERIOD_NS) > $(WRITE_TOGGLES_WORK)/workload.log 2>&1

write_toggles: write_toggles_run
	$(MAKE) -s power_breakdown BREAKDOWN_RUN=$(WRITE_TOGGLES_RUN) BREAKDOWN_DIR=$(WRITE_TOGGLES_WORK)/network
	python3 scripts/write_toggles.py $(WRITE_TOGGLES_WORK)/workload.log --run $(WRITE_TOGGLES_RUN) \
	    --network $(WRITE_TOGGLES_WORK)/network --out $(WRITE_TOGGLES_WORK)/write_toggles.txt
	@cat $(WRITE_TOGGLES_WORK)/write_toggles.txt

# A log without bank 5's counts, one whose counts are doubled, so that
# they no longer agree with the run's activity, and a clock network whose
# crossbar registers are all on the data path gate, as before the bank
# gates, must all fail.
write_toggles_cases: write_toggles
	grep -v '^TOGGLES bank 5 ' $(WRITE_TOGGLES_WORK)/workload.log > $(WRITE_TOGGLES_WORK)/bank_lost.log
	! python3 scripts/write_toggles.py $(WRITE_TOGGLES_WORK)/bank_lost.log --run $(WRITE_TOGGLES_RUN) \
	    --network $(WRITE_TOGGLES_WORK)/network 2> $(WRITE_TOGGLES_WORK)/cases.txt
	awk '/^TOGGLES bank / { for (i = 1; i <= NF; i++) if ($$(i + 1) == "toggles") $$i = 2 * $$i } { print }' \
	    $(WRITE_TOGGLES_WORK)/workload.log > $(WRITE_TOGGLES_WORK)/doubled.log
	! python3 scripts/write_toggles.py $(WRITE_TOGGLES_WORK)/doubled.log --run $(WRITE_TOGGLES_RUN) \
	    --network $(WRITE_TOGGLES_WORK)/network 2>> $(WRITE_TOGGLES_WORK)/cases.txt
	mkdir -p $(WRITE_TOGGLES_WORK)/shared_gate
	ln -sf $(abspath $(WRITE_TOGGLES_WORK)/network/netlist.tsv) $(WRITE_TOGGLES_WORK)/shared_gate/netlist.tsv
	sed 's/g_parity\[[01]\]\.u_bank_gate\.u_cell/u_datapath_gate.u_cell/' $(WRITE_TOGGLES_WORK)/network/clock_network.tsv \
	    > $(WRITE_TOGGLES_WORK)/shared_gate/clock_network.tsv
	! python3 scripts/write_toggles.py $(WRITE_TOGGLES_WORK)/workload.log --run $(WRITE_TOGGLES_RUN) \
	    --network $(WRITE_TOGGLES_WORK)/shared_gate 2>> $(WRITE_TOGGLES_WORK)/cases.txt
	grep -q "has no counts for bank 5" $(WRITE_TOGGLES_WORK)/cases.txt
	grep -q "bank 0 crossbar: the bench counts .* toggles, the run's activity" $(WRITE_TOGGLES_WORK)/cases.txt
	grep -q "crossbar register u_write_xbar.bank_data\[0\]\$$_DFF_P_ is clocked through u_datapath_gate.u_cell" \
	    $(WRITE_TOGGLES_WORK)/cases.txt
	@echo "write toggles cases: the log without a bank, the doubled counts and the crossbar on the data path gate fail"
