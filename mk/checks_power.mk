# Power grid checks
# The workload power comes from the sign-off run's report when one exists, else from an estimate on the
# same database. Both checks scale it by 1.25 and feed each rail at its core supply pads alone.
POWER_DB ?= $(FLOW_OUT)/6_final.odb
POWER_CHECKS_OUT ?= $(FLOW_OUT)/checks/grid
POWER_THREADS ?= 2
POWER_SIGNOFF_REPORT ?= build/signoff/bhangradrum/report.json
POWER_ENV := $(POWER_CHECKS_OUT)/power/power.env
LOAD_POWER_ENV = set -a && . $(POWER_ENV) && set +a

.PHONY: power-workload check-ir check-current-density check-ir-negative check-current-density-negative \
  check-ir-pad-negative check-power

power-workload:
	CHECK_DB=$(POWER_DB) CHECK_THREADS=$(POWER_THREADS) POWER_OUT=$(POWER_CHECKS_OUT)/power \
	  SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT) python3 checks/workload_power.py

check-ir: power-workload
	$(LOAD_POWER_ENV) && CHECK_DB=$(POWER_DB) CHECK_THREADS=$(POWER_THREADS) CHECK_OUT=$(POWER_CHECKS_OUT)/ir \
	  python3 checks/ir.py

check-current-density: power-workload
	$(LOAD_POWER_ENV) && CHECK_DB=$(POWER_DB) CHECK_THREADS=$(POWER_THREADS) \
	  CHECK_OUT=$(POWER_CHECKS_OUT)/current_density python3 checks/current_density.py

check-power: check-ir check-current-density

# Show the IR check failing on a workload many times the real one
check-ir-negative: power-workload
	@echo "check-ir-negative: expecting a drop over the limit"
	@if $(LOAD_POWER_ENV) && set -a && . tests/cases/ir_overload.env && set +a \
	    && CHECK_DB=$(POWER_DB) CHECK_THREADS=$(POWER_THREADS) CHECK_OUT=$(POWER_CHECKS_OUT)/ir_negative \
	    python3 checks/ir.py > $(POWER_CHECKS_OUT)/ir_negative.log 2>&1; then \
	  echo "check-ir-negative: FAIL, the check passed an overloaded grid"; exit 1; fi
	@grep "^check: FAIL ir drop over the limit" $(POWER_CHECKS_OUT)/ir_negative.log \
	  || { echo "check-ir-negative: FAIL, no drop over the limit reported"; exit 1; }
	@echo "check-ir-negative: PASS, the check failed as it should"

# Show the current density check failing on the same overload
check-current-density-negative: power-workload
	@echo "check-current-density-negative: expecting an element over 70% of its limit"
	@if $(LOAD_POWER_ENV) && set -a && . tests/cases/current_density_overload.env && set +a \
	    && CHECK_DB=$(POWER_DB) CHECK_THREADS=$(POWER_THREADS) \
	    CHECK_OUT=$(POWER_CHECKS_OUT)/current_density_negative python3 checks/current_density.py \
	    > $(POWER_CHECKS_OUT)/current_density_negative.log 2>&1; then \
	  echo "check-current-density-negative: FAIL, the check passed an overloaded grid"; exit 1; fi
	@grep "^check: FAIL current-density worst" $(POWER_CHECKS_OUT)/current_density_negative.log \
	  || { echo "check-current-density-negative: FAIL, no element over its limit reported"; exit 1; }
	@echo "check-current-density-negative: PASS, the check failed as it should"

# Show the IR check failing on the north VSS pad with its stub removed
POWER_UNJOINED_DB = $(POWER_CHECKS_OUT)/ir_pad_unjoined.odb
check-ir-pad-negative: power-workload
	@echo "check-ir-pad-negative: expecting u_pad_vss_north not joined to the core ring"
	@CHECK_DB=$(POWER_DB) CASE_DB=$(POWER_UNJOINED_DB) $(OPENROAD) tests/cases/ir_pad_unjoined.tcl \
	    > $(POWER_CHECKS_OUT)/ir_pad_unjoined.log 2>&1 \
	  || { tail -20 $(POWER_CHECKS_OUT)/ir_pad_unjoined.log; echo "check-ir-pad-negative: FAIL, no database"; exit 1; }
	@grep "^unjoin:" $(POWER_CHECKS_OUT)/ir_pad_unjoined.log
	@if $(LOAD_POWER_ENV) && CHECK_DB=$(POWER_UNJOINED_DB) CHECK_THREADS=$(POWER_THREADS) \
	    CHECK_OUT=$(POWER_CHECKS_OUT)/ir_pad_negative python3 checks/ir.py > $(POWER_CHECKS_OUT)/ir_pad_negative.log 2>&1; \
	  then echo "check-ir-pad-negative: FAIL, the check passed a pad without its stub"; exit 1; fi
	@grep "^check: FAIL ir pads not joined to the core ring: [^;]*u_pad_vss_north" $(POWER_CHECKS_OUT)/ir_pad_negative.log \
	  || { echo "check-ir-pad-negative: FAIL, u_pad_vss_north not reported"; exit 1; }
	@echo "check-ir-pad-negative: PASS, the check failed as it should"
