# ==============================================================================
# supply.mk : sign-off feed points from the power grid as built
# ==============================================================================
POWER_SOURCES_CONFIG ?= $(LEVEL_CONFIG)
POWER_SOURCES_WORK   ?= $(FLOW_DIR)/power_sources

SOURCES_SCRIPT = python3 scripts/power_sources.py
SOURCES_CASES  = tests/cases/power_sources

.PHONY: power_sources check_power_sources power_sources_cases

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# Both targets read the DEF as it stands and have no flow stage as a
# prerequisite, so that a copied flow folder is never rebuilt.
power_sources:
	$(SOURCES_SCRIPT) generate --stage pdn --def $(FLOW_DIR)/pdn.def --toml $(POWER_SOURCES_CONFIG)

check_power_sources:
	$(SOURCES_SCRIPT) check --def $(FLOW_DIR)/final.def --toml $(POWER_SOURCES_CONFIG)

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# The good case passes and is written back unchanged. Every bad case fails
# with its own message.
power_sources_cases:
	mkdir -p $(POWER_SOURCES_WORK)
	$(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_good.toml
	cp $(SOURCES_CASES)_good.toml $(POWER_SOURCES_WORK)/good.toml
	$(SOURCES_SCRIPT) generate --stage pdn --def $(SOURCES_CASES)_grid.def --toml $(POWER_SOURCES_WORK)/good.toml
	cmp $(POWER_SOURCES_WORK)/good.toml $(SOURCES_CASES)_good.toml

	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_off_grid.toml \
	    > $(POWER_SOURCES_WORK)/off_grid.txt
	grep -qF 'VDD feed point ["TopMetal1", 3690.28, 100.0] lies on no TopMetal1 strap of VDD' \
	    $(POWER_SOURCES_WORK)/off_grid.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_other_net.toml \
	    > $(POWER_SOURCES_WORK)/other_net.txt
	grep -qF 'VDD feed point ["TopMetal1", 3501.28, 100.0] lies on no TopMetal1 strap of VDD (it is on a strap of VSS)' \
	    $(POWER_SOURCES_WORK)/other_net.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_unfed.toml \
	    > $(POWER_SOURCES_WORK)/unfed.txt
	grep -qF 'VSS strap at x = 3576.88 um has no feed point at y = 150.0 um' $(POWER_SOURCES_WORK)/unfed.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_no_vss.toml \
	    > $(POWER_SOURCES_WORK)/no_vss.txt
	grep -qF 'VSS has no feed point' $(POWER_SOURCES_WORK)/no_vss.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_edited.toml \
	    > $(POWER_SOURCES_WORK)/edited.txt
	grep -qF 'power_sources_edited.toml line 13: the generated part differs' $(POWER_SOURCES_WORK)/edited.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_grid.def --toml $(SOURCES_CASES)_no_markers.toml \
	    > $(POWER_SOURCES_WORK)/no_markers.txt
	grep -qF 'power_sources_no_markers.toml has no generated part' $(POWER_SOURCES_WORK)/no_markers.txt
	cp $(SOURCES_CASES)_no_markers.toml $(POWER_SOURCES_WORK)/no_markers.toml
	! $(SOURCES_SCRIPT) generate --def $(SOURCES_CASES)_grid.def --toml $(POWER_SOURCES_WORK)/no_markers.toml \
	    > $(POWER_SOURCES_WORK)/generate_no_markers.txt
	grep -qF 'no_markers.toml has no generated part' $(POWER_SOURCES_WORK)/generate_no_markers.txt

	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_unparsed.def --toml $(SOURCES_CASES)_good.toml \
	    > $(POWER_SOURCES_WORK)/unparsed.txt
	grep -qF 'power_sources_unparsed.def line 13: unparsed line' $(POWER_SOURCES_WORK)/unparsed.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_no_straps.def --toml $(SOURCES_CASES)_good.toml \
	    > $(POWER_SOURCES_WORK)/no_straps.txt
	grep -qF 'no TopMetal1 strap of VDD in SPECIALNETS' $(POWER_SOURCES_WORK)/no_straps.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_no_nets.def --toml $(SOURCES_CASES)_good.toml \
	    > $(POWER_SOURCES_WORK)/no_nets.txt
	grep -qF 'power_sources_no_nets.def: no SPECIALNETS section' $(POWER_SOURCES_WORK)/no_nets.txt
	! $(SOURCES_SCRIPT) check --def $(SOURCES_CASES)_no_such.def --toml $(SOURCES_CASES)_good.toml \
	    > $(POWER_SOURCES_WORK)/missing_def.txt
	grep -qF 'cannot read the DEF' $(POWER_SOURCES_WORK)/missing_def.txt
	@echo "power_sources_cases: the good case passes and 11 bad cases fail with their messages"
