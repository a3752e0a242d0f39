# Layout checks of the project's own targets

CHECK_DB ?= $(FLOW_OUT)/6_final.odb
CHECK_OUT ?= $(FLOW_OUT)/checks
NEGATIVE_DB ?= $(FLOW_OUT)/3_1_global.odb
NEGATIVE_PLACED_DB ?= $(FLOW_OUT)/3_place.odb
LAYOUT_CHECKS := utilization keep-out channel-spread interlock frame-end reset-race
OPENROAD_BANNER := ^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components

.PHONY: check-layout check-layout-negative $(addprefix check-,$(LAYOUT_CHECKS)) \
  $(addsuffix -negative,$(addprefix check-,$(LAYOUT_CHECKS)))

# Run one check on CHECK_DB
check-utilization check-keep-out check-channel-spread check-interlock check-frame-end check-reset-race:
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_OUT) \
	  $(OPENROAD) checks/$(subst -,_,$(@:check-%=%)).tcl 2>&1 \
	  | tee $(CHECK_OUT)/$(@:check-%=%).log | grep -v "$(OPENROAD_BANNER)"

# Run every layout check and count the failures
check-layout:
	@passed=0; failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-layout: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show a check failing on a bad input
# The arguments are the check, its database, any extra environment and the start of the verdict expected.
define layout_negative
	@mkdir -p $(CHECK_OUT)
	@echo "check-$(1)-negative: expecting a failure on $(2)"
	@if CHECK_DB=$(2) CHECK_OUT=$(CHECK_OUT) $(3) $(OPENROAD) checks/$(subst -,_,$(1)).tcl \
	    > $(CHECK_OUT)/$(1)-negative.log 2>&1; then \
	  echo "check-$(1)-negative: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^check: FAIL $(4)" $(CHECK_OUT)/$(1)-negative.log \
	  || { echo "check-$(1)-negative: FAIL, not the failure expected, see $(CHECK_OUT)/$(1)-negative.log"; exit 1; }
	@echo "check-$(1)-negative: PASS, the check failed as it should"
endef

# Judge the eight macros alone, as if the outline were frozen
check-utilization-negative:
	$(call layout_negative,utilization,tests/cases/utilization_macros_only.def,CHECK_JUDGE=1,utilization:)

# Find a cell, a signal wire and via, and a supply strap and via in the keep-out
check-keep-out-negative:
	$(call layout_negative,keep-out,tests/cases/keep_out_intruders.def,,keep-out-clear: inside)

# Slow one channel's output pad by 3 ns, at the slow corner only
SPREAD_NEGATIVE := CHECK_CORNERS=slow CHECK_SDC_EXTRA=tests/cases/channel_spread_slow_pad.sdc
check-channel-spread-negative: $(NEGATIVE_DB)
	$(call layout_negative,channel-spread,$(NEGATIVE_DB),$(SPREAD_NEGATIVE),channel-spread: widest)

# Slow the interlock input pad to 35 ns, at the slow corner only
# This one needs the placed database, because the clear net of the global placement is not yet buffered and
# misses the budget by itself.
INTERLOCK_NEGATIVE := CHECK_CORNERS=slow CHECK_SDC_EXTRA=tests/cases/interlock_slow_pad.sdc
check-interlock-negative: $(NEGATIVE_PLACED_DB)
	$(call layout_negative,interlock,$(NEGATIVE_PLACED_DB),$(INTERLOCK_NEGATIVE),interlock: latest)

# Raise spi_cs_n 5 ns before the last spi_sck edge, in func mode at the slow corner only
FRAME_END_NEGATIVE := CHECK_CORNERS=slow CHECK_MODES=func FRAME_END_NS=-5.0
check-frame-end-negative: $(NEGATIVE_DB)
	$(call layout_negative,frame-end,$(NEGATIVE_DB),$(FRAME_END_NEGATIVE),frame-end: worst)

# Ask for a margin of 1000 ns in func mode at the slow corner only
# The global placement has no reset tree yet, and its unbuffered reset net alone puts about 200 ns of margin
# ahead of macro_run, so a figure that a layout cannot give has to be far larger than a clock period.
RESET_RACE_NEGATIVE := CHECK_CORNERS=slow CHECK_MODES=func RESET_RACE_MARGIN_NS=1000.0
check-reset-race-negative: $(NEGATIVE_DB)
	$(call layout_negative,reset-race,$(NEGATIVE_DB),$(RESET_RACE_NEGATIVE),reset-race: worst)

check-layout-negative: $(addsuffix -negative,$(addprefix check-,$(LAYOUT_CHECKS)))
