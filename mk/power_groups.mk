# Power by register group
# POWER_GROUP_RUNS names sign-off run folders; the first is the reference of the change column.
POWER_GROUP_RUNS ?= $(SIGNOFF_OUT)

.PHONY: power-groups power-groups-negative

power-groups:
	python3 checks/power_groups.py $(POWER_GROUP_RUNS)

# Show the table failing on an instance table that does not add up to the run's power
power-groups-negative:
	@mkdir -p $(CI_OUT)
	@echo "power-groups-negative: expecting 7 mW of instances against 10 mW"
	@if python3 checks/power_groups.py tests/cases/power_groups_mismatch > $(CI_OUT)/power_groups_negative.log 2>&1; then \
	  echo "power-groups-negative: FAIL, the table passed a run that does not add up"; exit 1; fi
	@grep "^check: FAIL power-groups the instance table of tests/cases/power_groups_mismatch sums to 7.00 mW against power_mw 10.00" \
	  $(CI_OUT)/power_groups_negative.log || { echo "power-groups-negative: FAIL, not the failure expected"; exit 1; }
	@echo "power-groups-negative: PASS, the table failed as it should"

# Power over the whole workload run, the basis of the 1.0 and 1.1 sign-offs, on the final database
WHOLE_RUN_OUT := build/signoff/bhangradrum-whole-run
.PHONY: power-whole-run

power-whole-run:
	signoff run signoff/bhangradrum_whole_run.toml -D flow=$(FLOW_OUT) --only parasitics,power -j 4 --out $(WHOLE_RUN_OUT)
