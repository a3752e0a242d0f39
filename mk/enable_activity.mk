# Clock gate enables in the peak window

ACTIVITY_OUT ?= build/enable_activity
ACTIVITY_JOBS ?= 2
ACTIVITY_CASES := tests/cases/enable_activity

.PHONY: enable-activity enable-activity-cases enable-activity-negative

# Measure the channel gates and the coarser candidates beside them
# The run enable shows that every side bursts through the window.
CHANNEL := dut.u_core.u_channel
SLICE := $(CHANNEL).g_slice[0..63].u_slice
CHANNEL_ENABLES := "phase[0..63]=$(SLICE).phase_enable" "duty[0..63]=$(SLICE).duty_enable" \
  "active[0..63]=$(SLICE).active_enable" "swap[0..3]=$(CHANNEL).g_side[0..3].swap_q" "side_write[0..3]=$(CHANNEL).g_side[0..3].write_enable_q" \
  "unit_write=$(CHANNEL).write_enable" "run[0..3]=$(CHANNEL).g_side[0..3].run"

enable-activity:
	python3 checks/enable_activity.py --jobs $(ACTIVITY_JOBS) --out $(ACTIVITY_OUT) $(CHANNEL_ENABLES)

# Count a short trace of two signals over a window of four cycles
enable-activity-cases:
	@mkdir -p $(dir $(ACTIVITY_OUT))
	@python3 checks/enable_activity.py --log $(ACTIVITY_CASES)_window_run.txt --trace $(ACTIVITY_CASES).trace \
	  first=dut.first second=dut.second | tee $(ACTIVITY_OUT)_cases.log
	@grep -q "^enable-activity: first: high in 2 of 4 cycles" $(ACTIVITY_OUT)_cases.log \
	  || { echo "enable-activity-cases: FAIL, the count of the first signal is wrong"; exit 1; }
	@echo "enable-activity-cases: PASS"

# Show the check failing on a run without figures and on a window that no sample reaches
define activity_negative
	@echo "enable-activity-negative: expecting '$(2)'"
	@if python3 checks/enable_activity.py --log $(ACTIVITY_CASES)_$(1)_run.txt --trace $(ACTIVITY_CASES).trace \
	    first=dut.first second=dut.second > $(ACTIVITY_OUT)_$(1).log 2>&1; then \
	  cat $(ACTIVITY_OUT)_$(1).log; echo "enable-activity-negative: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^enable-activity: FAIL $(2)" $(ACTIVITY_OUT)_$(1).log \
	  || { echo "enable-activity-negative: FAIL, not the failure expected"; exit 1; }
endef

enable-activity-negative:
	@mkdir -p $(dir $(ACTIVITY_OUT))
	$(call activity_negative,no_figure,no FIGURE lines)
	$(call activity_negative,outside,no samples)
	@echo "enable-activity-negative: PASS, the check failed as it should"
