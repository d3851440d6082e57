# ==============================================================================
# area.mk : standard-cell area by unit, class and flow step
# ==============================================================================
AREA_DIR ?= $(FLOW_DIR)/area

AREA_STAGES = floorplan scan_swap macros pins pdn global_place scan_stitch detailed_place \
              cts global_route antenna detailed_route eco fill
AREA_INPUTS = $(FLOW_DIR)/synth.v $(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(AREA_STAGES))) $(FLOW_DIR)/final.def

.PHONY: area_breakdown area_breakdown_cases

# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------
# The flow folder is only read, so a released layout can be broken down in
# place. No stage target is a prerequisite, because make would rerun any
# stage whose inputs have changed since that layout was built.
area_breakdown:
	@for file in $(AREA_INPUTS); do \
	    test -f $$file || { echo "area_breakdown FAIL: missing $$file"; exit 1; }; done
	@mkdir -p $(AREA_DIR)
	@rm -f $(AREA_DIR)/*.tsv $(AREA_DIR)/breakdown.txt
	AREA_DIR=$(AREA_DIR) taskset -c $(CPUS) $(call pnr_cmd,area_stages) > $(AREA_DIR)/area_stages.out 2>&1 \
	    || { tail -n 20 $(AREA_DIR)/area_stages.out; exit 1; }
	taskset -c $(CPUS) python3 scripts/area_breakdown.py $(AREA_DIR) --settings $(SETTINGS) \
	    --out $(AREA_DIR)/breakdown.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case swaps one table of the breakdown for a bad one and must fail with
# its own message: a stage table cut short in a row, an area with a decimal
# comma, a master outside the kit, and a folder without its ECO table.
AREA_CASES = $(AREA_DIR)/cases

area_breakdown_cases: area_breakdown
	@rm -rf $(AREA_CASES)
	@mkdir -p $(AREA_CASES)/missing
	@for table in $(AREA_DIR)/*.tsv; do ln -s $(abspath $(AREA_DIR))/$$(basename $$table) $(AREA_CASES)/missing/; done
	@rm $(AREA_CASES)/missing/eco.tsv
	! python3 scripts/area_breakdown.py $(AREA_DIR) --settings $(SETTINGS) \
	    --table cts=tests/cases/area_stage_truncated.tsv 2>> $(AREA_CASES)/result.txt
	! python3 scripts/area_breakdown.py $(AREA_DIR) --settings $(SETTINGS) \
	    --table eco=tests/cases/area_stage_bad_area.tsv 2>> $(AREA_CASES)/result.txt
	! python3 scripts/area_breakdown.py $(AREA_DIR) --settings $(SETTINGS) \
	    --table synth=tests/cases/area_stage_unknown_master.tsv 2>> $(AREA_CASES)/result.txt
	! python3 scripts/area_breakdown.py $(AREA_CASES)/missing --settings $(SETTINGS) 2>> $(AREA_CASES)/result.txt
	@cat $(AREA_CASES)/result.txt
	grep -q "area_stage_truncated.tsv line 9: 4 fields, not 11" $(AREA_CASES)/result.txt
	grep -q "area_stage_bad_area.tsv line 6: area '63,5040' of .* is not a number" $(AREA_CASES)/result.txt
	grep -q "area_stage_unknown_master.tsv line 8: unknown master sg13g2_xor3_1" $(AREA_CASES)/result.txt
	grep -q "missing/eco.tsv: stage table of eco is missing" $(AREA_CASES)/result.txt
	test "$$(grep -c '^area_breakdown: FAIL' $(AREA_CASES)/result.txt)" -eq 4
