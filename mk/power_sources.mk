# Supply feed points of the sign-off

.PHONY: power-sources check-power-sources check-power-sources-negative

POWER_SOURCES_LOG = $(FLOW_OUT)/power_sources.log
POWER_SOURCES_CONFIG := signoff/bhangradrum_chip.toml

$(POWER_SOURCES_LOG): $(FLOW_OUT)/2_3_grid.odb flow/power_sources.tcl
	@$(OPENROAD) flow/power_sources.tcl > $@.new 2>&1 || { cat $@.new; echo "power-sources: failed"; exit 1; }
	@mv $@.new $@

# Print the points from the grid database
power-sources: $(POWER_SOURCES_LOG)
	@grep "^sources\." $(POWER_SOURCES_LOG)

# Hold the configuration to the grid
check-power-sources: $(POWER_SOURCES_LOG)
	python3 checks/power_sources.py $(POWER_SOURCES_LOG) $(POWER_SOURCES_CONFIG)

# Show the check failing on a configuration whose north VDD point stayed at the old outline
check-power-sources-negative: $(POWER_SOURCES_LOG)
	@if python3 checks/power_sources.py $(POWER_SOURCES_LOG) tests/cases/power_sources_moved.toml; then \
	  echo "check-power-sources-negative: FAIL, the check passed a bad input"; exit 1; fi
	@echo "check-power-sources-negative: PASS, the check failed as it should"
