# ============================================================================
# present.mk : check that every tool the flow calls is installed
# ============================================================================

.PHONY: tools-present

tools-present:
	@for tool in $(GATESYN) $(EQCHECK) $(PNR_TOOL) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool $$($$tool --version 2>&1 | head -1)"; \
	done
