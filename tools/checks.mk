# ==============================================================================
# checks.mk : presence of the synthesis, layout, simulation and equivalence tools
# ==============================================================================
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"
