# ==============================================================================
# flow.mk : tool command lines of the czt_engine flow
# ==============================================================================
# Included by the Makefile, which sets DESIGN, FLOW_DIR, THREADS and FUNC_SDC.
# Each command ends in a version string, so that a new tool release changes
# the stage hashes and reruns the stages.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_CMD      = gatesyn tools/synth.tcl $(DESIGN) $(FUNC_SDC) $(FLOW_DIR)/synth.v $(FLOW_DIR)/reports $(THREADS)
SYNTH_UNITS_CMD = gatesyn tools/synth.tcl $(DESIGN) $(FUNC_SDC) $(FLOW_DIR)/units/synth.v $(FLOW_DIR)/units $(THREADS) units

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# One session a stage, from the stage's script under flow/.
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
pnr_cmd      = laypnr -exit -no_splash -threads $(THREADS) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
# A layout script of a check, outside the stages
PNR_SCRIPT   = laypnr -exit -no_splash -threads $(THREADS)

# The layout tool's database is read back by the same tool only; the open
# tools and the checks take the DEF that each stage writes.
include tools/equiv.mk
