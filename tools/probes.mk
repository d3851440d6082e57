# ==============================================================================
# probes.mk : macro and clock gate activity bench on the RTL
# ==============================================================================
FLOW_DIR ?= build/flow
PDK_ROOT ?= /opt/pdk

PROBES_WORK    ?= $(FLOW_DIR)/probes
PROBES_CPUS    ?= 8-9
PROBES_THREADS ?= 2
PROBES_TIMEOUT ?= 120
PROBES_RUNS    ?= workload latency stalls,seed=1 stalls,seed=2 framing ring \
                  radar_reset ring_reset resets_together

PROBES_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBES_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PROBES_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBES_MODELS  = $(PROBES_CELLS)/sg13g2_udp.v \
                 $(PROBES_CELLS)/sg13g2_stdcell.v \
                 $(PROBES_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(PROBES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(PROBES_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(PROBES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PROBES_BENCH   = tb/czt_engine_tb.sv tb/czt_engine_probe_tb.sv
PROBES_TOP    ?= czt_engine_probe_tb

probes_comma := ,

# File list $(1) with the RTL files, each replaced by the file of the same
# name in folder $(2) where that folder holds one
probes_list = mkdir -p $(dir $(1)) && \
              for f in $(PROBES_RTL); do \
                  if [ -n "$(2)" ] && [ -f "$(2)/$$(basename $$f)" ]; then echo "$(2)/$$(basename $$f)"; else echo $$f; fi; \
              done > $(1) && \
              for f in $(PROBES_MODELS) $(PROBES_BENCH); do test -f $$f || { echo "probes FAIL: missing $$f"; exit 1; }; echo $$f; done >> $(1)

# One run $(2) (test=NAME,seed=N as the sign-off names it) of file list $(1)
# into log $(3). Paths and timing checks of the cell models are off.
probes_cmd = taskset -c $(PROBES_CPUS) timeout $(PROBES_TIMEOUT) \
             poppy sim -f $(1) --top $(PROBES_TOP) --seed 1 --timescale 1ns/1ps -nospecify \
             --threads $(PROBES_THREADS) --build-threads $(PROBES_THREADS) \
             $$(echo +$(2) | sed 's/,/ +/g') > $(3) 2>&1

# A run passes on exit 0 with both PASS lines and no failure or error.
probes_passed = grep -q '^BENCH PASS' $(1) && grep -q '^PROBES PASS' $(1) && \
                ! grep -q -E '^(BENCH FAIL|PROBES FAIL|ERROR|FATAL)' $(1)

.PHONY: bench_probes bench_probes_mutants

bench_probes:
	@$(call probes_list,$(PROBES_WORK)/files.f,)
	@failed=0; \
	for run in $(PROBES_RUNS); do \
	    log=$(PROBES_WORK)/test=$$run.log; \
	    if $(call probes_cmd,$(PROBES_WORK)/files.f,test=$$run,$$log) && $(call probes_passed,$$log); then \
	        echo "probes PASS test=$$run: $$(grep '^PROBES PASS' $$log)"; \
	    else \
	        echo "probes FAIL test=$$run"; grep -E 'FAIL|^ERROR|^FATAL' $$log | head -n 5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Mutants that only the probes see
# ------------------------------------------------------------------------------
# The sign-off's survivors, by number, and the clock gate groups held open,
# by name. Mutants 17, 35 and 109 keep the numbers of the earlier draws that
# found them, which name other mutants in the present draw. Each copies one
# RTL file, changes one line with sed, and must fail its run with the
# message named. The mutant's folder is emptied first: a persistent build
# folder keeps the files of an earlier draw, which a mutant of the same
# number would otherwise compile in place of the present RTL. $(1) number or name, $(2) RTL file, $(3) sed expression,
# $(4) run, $(5) message.
define probes_mutant
	@rm -rf $(PROBES_WORK)/mutant_$(1)
	@mkdir -p $(PROBES_WORK)/mutant_$(1)/rtl
	@cp $(2) $(PROBES_WORK)/mutant_$(1)/rtl/
	@sed -i "$(3)" $(PROBES_WORK)/mutant_$(1)/rtl/$(notdir $(2))
	@! cmp -s $(2) $(PROBES_WORK)/mutant_$(1)/rtl/$(notdir $(2)) || { echo "probes FAIL mutant $(1): sed changed nothing"; exit 1; }
	@$(call probes_list,$(PROBES_WORK)/mutant_$(1)/files.f,$(PROBES_WORK)/mutant_$(1)/rtl)
	@! { $(call probes_cmd,$(PROBES_WORK)/mutant_$(1)/files.f,$(4),$(PROBES_WORK)/mutant_$(1)/run.log) && \
	     $(call probes_passed,$(PROBES_WORK)/mutant_$(1)/run.log); } || { echo "probes FAIL mutant $(1): $(4) passed"; exit 1; }
	@grep -q -E '^BENCH FAIL .*$(5)' $(PROBES_WORK)/mutant_$(1)/run.log || \
	    { echo "probes FAIL mutant $(1): no '$(5)'"; grep -i -E 'FAIL|error' $(PROBES_WORK)/mutant_$(1)/run.log | head -n 3; exit 1; }
	@echo "probes mutant $(1) caught: $$(grep -m 1 -E '^BENCH FAIL .*$(5)' $(PROBES_WORK)/mutant_$(1)/run.log | cut -c 1-160)"

endef

bench_probes_mutants:
	$(call probes_mutant,7,rtl/czt_ring_radar_port.sv,s/request_seen && !acknowledge/request_seen \&\& !1'b0/,test=latency,kernel bank writes)
	$(call probes_mutant,17,rtl/czt_engine.sv,/u_datapath_gate/$(probes_comma)/gated_clk/s/\.test_enable (scan_en)/.test_enable (1'b0)/,test=ring,shift mode: 0 edges of the data path clock gates)
	$(call probes_mutant,90,rtl/czt_bank_sched.sv,s/= pass_read_enable\[k\] | drain_read_enable\[k\]/= (pass_read_enable[k] | k == 2) | drain_read_enable[k]/,test=latency,working bank reads)
	$(call probes_mutant,96,rtl/czt_bank_sched.sv,s/(bank_pass\[k\] != PASS_F1)/(bank_pass[k] != PASS_F1 || k == 7)/,test=latency,working bank reads)
	$(call probes_mutant,100,rtl/czt_bank_sched.sv,s/(bank_pass\[k\] != PASS_F1)/(bank_pass[k] != PASS_F1 || k == 0)/,test=latency,working bank reads)
	$(call probes_mutant,109,rtl/czt_bank_sched.sv,s/= bank_valid\[k\] &/= (bank_valid[k] | k == 4) \&/,test=latency,working bank reads)
	$(call probes_mutant,35,rtl/czt_in_stage.sv,s/| (|beat_history) |/| 1'b1 |/,test=latency,idle after lone window .*premultiplier clock gates)
	$(call probes_mutant,94,rtl/czt_bank_sched.sv,s/datapath_busy = datapath_busy | trunk_valid\[c\];/datapath_busy = 1'b1;/,test=latency,idle after lone window .*data path clock gates)
	$(call probes_mutant,92,rtl/czt_ring_radar_port.sv,/assign chirp_write_next/s/|| /|| !/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,104,rtl/czt_coef_unit.sv,s/(rate_clock_enable | ~rst_n)/(rate_clock_enable | ~rst_n | LANE == 0)/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,107,rtl/czt_coef_unit.sv,s/(chirp_clock_enable | ~rst_n)/(chirp_clock_enable | ~rst_n | LANE == 2)/,test=latency,idle after lone window .*post-chirp accumulator clock gates)

# Clock gates held open: each holds the enable of one group's gates at 1,
# which the idle check of that group must catch.
	$(call probes_mutant,port_a_open,rtl/czt_work_bank.sv,s/(port_a_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*working bank port A clock gates)
	$(call probes_mutant,port_b_open,rtl/czt_work_bank.sv,s/(port_b_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*working bank port B clock gates)
	$(call probes_mutant,interface_open,rtl/czt_kernel_bank.sv,s/(interface_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*kernel bank interface clock gates)
	$(call probes_mutant,reorder_open,rtl/czt_out_reorder.sv,s/(reorder_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*output reorder clock gates)
	$(call probes_mutant,kernel_word_open,rtl/czt_engine.sv,s/(kernel_word_clock_enable | ~core_rst_n)/(1'b1)/,test=latency,idle after lone window .*kernel word clock gates)
	$(call probes_mutant,rate_open,rtl/czt_coef_unit.sv,s/(rate_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,chirp_open,rtl/czt_coef_unit.sv,s/(chirp_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*post-chirp accumulator clock gates)
	$(call probes_mutant,input_open,rtl/czt_in_stage.sv,s/(input_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*input register clock gates)

# I3's unread writes of lanes 4 to 7 enabled again (survivor 105), which no
# port shows and the write count must catch.
	$(call probes_mutant,i3_writes,rtl/czt_bank_sched.sv,s/return !(pass == PASS_I3 \&\& lane\[2\]);/return !(1'b0);/,test=latency,working bank writes)
	@echo "probes mutants: 7, 17, 35, 90, 92, 94, 96, 100, 104, 107 and 109 caught, the eight gate groups held open and the I3 writes"

# ------------------------------------------------------------------------------
# Four-lane level
# ------------------------------------------------------------------------------
# The same nine runs through the four-lane top, on the level's RTL, with the
# level's counts and the kernel interface gates checked bank by bank.
PROBES_L4_DESIGN ?= designs/czt_engine_l4.json
PROBES_L4_WORK   ?= $(FLOW_DIR)/probes_l4
PROBES_L4_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROBES_L4_DESIGN))
PROBES_L4_ARGS    = PROBES_WORK=$(PROBES_L4_WORK) PROBES_RTL="$(PROBES_L4_RTL)" PROBES_TOP=czt_engine_l4_probe_tb \
                    PROBES_BENCH="tb/czt_engine_l4_tb.sv tb/czt_engine_l4_probe_tb.sv"

.PHONY: bench_probes_l4

bench_probes_l4:
	$(MAKE) -s bench_probes $(PROBES_L4_ARGS)

# Mutants of the four-lane RTL that only the probes see: R7 undone, so that a
# kernel write opens every kernel bank's interface gate, the survivors of the
# sign-off's draw on the second freeze (runs l4_signoff_03 and 04) by number, the
# gated groups held open, I3's unread writes enabled again and the power
# recovery gates held open or opened on the wrong edges. pass_open is also
# survivor 102 of that draw. Survivors 93 and 101 of the present draw were
# proved equivalent by sign-off's proofs in run l4_signoff_04, and 106
# changes nothing after a reset of the length that the radar reset needs,
# so none has a mutant here. Each must
# fail its run with the message named. Mutant 92 inverts the enable of the
# pass code step alone and leaves the gap reset beside it on end_pass,
# because the netlist gives the two separate enables. Its sed closes the
# end_pass branch early for that reason.
bench_probes_l4_mutants: PROBES_WORK  = $(PROBES_L4_WORK)
bench_probes_l4_mutants: PROBES_RTL   = $(PROBES_L4_RTL)
bench_probes_l4_mutants: PROBES_TOP   = czt_engine_l4_probe_tb
bench_probes_l4_mutants: PROBES_BENCH = tb/czt_engine_l4_tb.sv tb/czt_engine_l4_probe_tb.sv

.PHONY: bench_probes_l4_mutants

bench_probes_l4_mutants:
	$(call probes_mutant,r7_all_banks,rtl/czt_ring_radar_port_l4.sv,s/take_kernel \&\& held_index\[2:1\] == 2'(q)/take_kernel/,test=latency,edges of the kernel bank 0 interface clock gate for 128 writes)
	$(call probes_mutant,8,rtl/czt_ring_radar_port_l4.sv,s/request_seen && !acknowledge/request_seen \&\& !1'b0/,test=latency,kernel bank writes)
	$(call probes_mutant,90,rtl/czt_bank_sched_l4.sv,s/= pass_read_enable\[k\] | drain_read_enable\[k\]/= (pass_read_enable[k] | k == 2) | drain_read_enable[k]/,test=latency,working bank reads)
	$(call probes_mutant,92,rtl/czt_bank_sched_l4.sv,s/slot_pass\[issue_slot\] <= issue_pass + 3'd1;/end if (!end_pass) begin slot_pass[issue_slot] <= issue_pass + 3'd1; end if (end_pass) begin/,test=latency,pass code of slot .* with no end of pass)
	$(call probes_mutant,95,rtl/czt_ring_radar_port_l4.sv,/assign chirp_write_next/s/|| /|| !/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,12,rtl/czt_engine_l4.sv,s/(product_clock_enable | ~core_rst_n)/(product_clock_enable | (~core_rst_n \& (q != 3)))/,test=latency,held multiplier 3 clock gate shut at a reset edge)
	$(call probes_mutant,21,rtl/czt_bank_sched_l4.sv,s/slot_pass\[s\] <= PASS_F1;/slot_pass[(s == 0) ? 1 : s] <= PASS_F1;/,test=latency,pass code of slot 0 is .* after a reset)
	$(call probes_mutant,107,rtl/czt_coef_unit_l4.sv,s/(rate_clock_enable | ~rst_n)/(rate_clock_enable | ~rst_n | UNIT == 0)/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,108,rtl/czt_bank_sched_l4.sv,s/(bank_pass\[k\] != PASS_F1)/(bank_pass[k] != PASS_F1 || k == 7)/,test=latency,working bank reads)
	$(call probes_mutant,111,rtl/czt_bank_sched_l4.sv,s/(bank_pass\[k\] != PASS_F1)/(bank_pass[k] != PASS_F1 || k == 0)/,test=latency,working bank reads)
	$(call probes_mutant,109,rtl/czt_engine_l4.sv,s/result_clock_enable <= result_next;/result_clock_enable <= 1'b1;/,test=latency,output lanes 4 to 7 clock gate passed an edge with nothing to load)
	$(call probes_mutant,premult_busy,rtl/czt_in_stage_l4.sv,s/| (|beat_history) |/| 1'b1 |/,test=latency,idle after lone window .*premultiplier clock gates)
	$(call probes_mutant,96,rtl/czt_bank_sched_l4.sv,s/datapath_busy = datapath_busy | trunk_valid\[c\];/datapath_busy = 1'b1;/,test=latency,idle after lone window .*data path clock gates)
	$(call probes_mutant,port_a_open,rtl/czt_work_bank.sv,s/(port_a_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*working bank port A clock gates)
	$(call probes_mutant,port_b_open,rtl/czt_work_bank.sv,s/(port_b_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*working bank port B clock gates)
	$(call probes_mutant,interface_open,rtl/czt_kernel_bank.sv,s/(interface_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*kernel bank interface clock gates)
	$(call probes_mutant,reorder_open,rtl/czt_out_reorder.sv,s/(reorder_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*output reorder clock gates)
	$(call probes_mutant,kernel_word_open,rtl/czt_engine_l4.sv,s/(kernel_word_clock_enable | ~core_rst_n)/(1'b1)/,test=latency,idle after lone window .*kernel word clock gates)
	$(call probes_mutant,rate_open,rtl/czt_coef_unit_l4.sv,s/(rate_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*chirp rate copy clock gates)
	$(call probes_mutant,chirp_open,rtl/czt_coef_unit_l4.sv,s/(chirp_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*post-chirp accumulator clock gates)
	$(call probes_mutant,input_open,rtl/czt_in_stage_l4.sv,s/(input_clock_enable | ~rst_n)/(1'b1)/,test=latency,idle after lone window .*input register clock gates)
	$(call probes_mutant,i3_writes,rtl/czt_bank_sched_l4.sv,s/return !(pass == PASS_I3 \&\& lane\[2\]);/return !(1'b0);/,test=latency,working bank writes)

# Power recovery gates held open, one mutant a group, each caught edge by
# edge at the first edge with nothing to load
	$(call probes_mutant,even_open,rtl/czt_engine_l4.sv,s/(half_clock_enable\[0\] | ~core_rst_n)/(1'b1)/,test=latency,butterfly even term clock gate passed an edge with nothing to load)
	$(call probes_mutant,odd_open,rtl/czt_engine_l4.sv,s/(half_clock_enable\[1\] | ~core_rst_n)/(1'b1)/,test=latency,butterfly odd term clock gate passed an edge with nothing to load)
	$(call probes_mutant,join_open,rtl/czt_engine_l4.sv,s/(half_clock_enable\[2\] | ~core_rst_n)/(1'b1)/,test=latency,butterfly join clock gate passed an edge with nothing to load)
	$(call probes_mutant,total_open,rtl/czt_engine_l4.sv,s/(half_clock_enable\[3\] | ~core_rst_n)/(1'b1)/,test=latency,butterfly odd total clock gate passed an edge with nothing to load)
	$(call probes_mutant,centre_open,rtl/czt_engine_l4.sv,s/(centre_clock_enable\[p\] | ~core_rst_n)/(1'b1)/,test=latency,read crossbar centre parity . clock gate passed an edge with nothing to load)
	$(call probes_mutant,bank_open,rtl/czt_engine_l4.sv,s/(bank_clock_enable\[p\] | ~core_rst_n)/(1'b1)/,test=latency,write crossbar bank parity . clock gate passed an edge with nothing to load)
	$(call probes_mutant,product_open,rtl/czt_engine_l4.sv,s/(product_clock_enable | ~core_rst_n)/(1'b1)/,test=latency,held multiplier . clock gate passed an edge with nothing to load)
	$(call probes_mutant,lookup_open,rtl/czt_coef_unit_l4.sv,s/(lookup_clock_enable | ~rst_n)/(1'b1)/,test=latency,coefficient lookup unit . clock gate passed an edge with nothing to load)
	$(call probes_mutant,pass_open,rtl/czt_bank_sched_l4.sv,s/(pass_clock_enable | ~rst_n)/(1'b1)/,test=latency,pass code clock gate passed an edge with nothing to load)
	$(call probes_mutant,result_open,rtl/czt_engine_l4.sv,s/(result_clock_enable | ~core_rst_n)/(1'b1)/,test=latency,output lanes 4 to 7 clock gate passed an edge with nothing to load)

# Power recovery gates opened on the wrong edges: the first pass's centre
# parity swapped and the odd totals and the outputs of lanes 4 to 7 one edge
# late, each with the right count of edges, the pass code copies one edge
# short, and the lookups of units 2 and 3 and the outputs of lanes 4 to 7
# opened in I3, which changes no bin.
	$(call probes_mutant,centre_parity,rtl/czt_bank_sched_l4.sv,s/(trunk_pass\[1\] == PASS_F1) ? trunk_half\[1\]/(trunk_pass[1] == PASS_F1) ? ~trunk_half[1]/,test=latency,read crossbar centre parity 0 clock gate shut at the edge that starts cycle 3 of F1)
	$(call probes_mutant,total_late,rtl/czt_bank_sched_l4.sv,s/trunk_valid\[5\] & trunk_half\[5\]/trunk_valid[6] \& trunk_half[6]/,test=latency,butterfly odd total clock gate shut at the edge that starts cycle 7)
	$(call probes_mutant,pass_short,rtl/czt_bank_sched_l4.sv,s/PASS_EDGES = 4'd13/PASS_EDGES = 4'd12/,test=latency,pass code clock gate shut at an edge after a pass code change or reset)
	$(call probes_mutant,lookup_i3,rtl/czt_bank_sched_l4.sv,/lookup_next\[1\] =/s/(trunk_pass\[c\] != PASS_I3)/1'b1/,test=latency,coefficient lookup unit 2 clock gate passed an edge with nothing to load)
	$(call probes_mutant,result_late,rtl/czt_bank_sched_l4.sv,s/result_next = trunk_valid\[6\] & (trunk_pass\[6\] != PASS_I3)/result_next = trunk_valid[7] \& (trunk_pass[7] != PASS_I3)/,test=latency,output lanes 4 to 7 clock gate shut at the edge that starts cycle 8)
	$(call probes_mutant,result_i3,rtl/czt_bank_sched_l4.sv,s/result_next = trunk_valid\[6\] & (trunk_pass\[6\] != PASS_I3)/result_next = trunk_valid[6]/,test=latency,output lanes 4 to 7 clock gate passed an edge with nothing to load)
	@echo "probes mutants at four lanes: R7 undone, 8, 12, 21, 90, 92, 95, 96, 107, 108, 109 and 111 caught, the premultiplier kept busy, the eight gate groups held open, the I3 writes, the ten power recovery gate groups held open and six of their gates opened on the wrong edges"
