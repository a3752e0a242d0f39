# Enable activity of the unit registers

.PHONY: enable-activity-units enable-activity-units-negative

ENABLE_ACTIVITY_JOBS ?= 3

# Measure each enable's share of the workload's peak window
enable-activity-units:
	python3 checks/enable_activity_units.py checks/enable_activity_units.list --jobs $(ENABLE_ACTIVITY_JOBS) \
	  --work build/enable_activity_units

# Show the measurement counting a small trace, then failing without FIGURE lines and without samples
enable-activity-units-negative:
	@echo "enable-activity-units-negative: expecting 50% on the small trace"
	@python3 checks/enable_activity_units.py tests/cases/enable_activity_small.list \
	  --log tests/cases/enable_activity_small.log --vcd tests/cases/enable_activity_small.vcd \
	  --work build/enable_activity_negative | tee build/enable_activity_negative.log
	@grep -q "^u_core.unit_clock  *1  *10  *50.000%" build/enable_activity_negative.log \
	  || { echo "enable-activity-units-negative: FAIL, the small trace did not give 5 of 10 edges"; exit 1; }
	@echo "enable-activity-units-negative: expecting a failure without FIGURE lines"
	@if python3 checks/enable_activity_units.py tests/cases/enable_activity_small.list \
	    --log tests/cases/enable_activity_no_figures.log --vcd tests/cases/enable_activity_small.vcd \
	    --work build/enable_activity_negative > build/enable_activity_negative.log; then \
	  echo "enable-activity-units-negative: FAIL, the measurement passed a log without FIGURE lines"; exit 1; fi
	@grep "FAIL no FIGURE lines" build/enable_activity_negative.log
	@echo "enable-activity-units-negative: expecting a failure without samples"
	@if python3 checks/enable_activity_units.py tests/cases/enable_activity_small.list \
	    --log tests/cases/enable_activity_late_window.log --vcd tests/cases/enable_activity_small.vcd \
	    --work build/enable_activity_negative > build/enable_activity_negative.log; then \
	  echo "enable-activity-units-negative: FAIL, the measurement passed a window without samples"; exit 1; fi
	@grep "FAIL no samples" build/enable_activity_negative.log
	@echo "enable-activity-units-negative: PASS, the measurement failed as it should"
