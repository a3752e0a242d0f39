# Spare cell check

SPARE_PLAN ?= $(FLOW_OUT)/spare_cells.csv
SPARE_CHECK = CHECK_SPARES=$(SPARE_PLAN) CHECK_OUT=$(CHECK_OUT) $(SPARE_CHECK_EXTRA) $(OPENROAD) checks/spare_cells.tcl

.PHONY: check-spare-cells check-spare-cells-global check-spare-cells-negative

# Check the spares of CHECK_DB against the plan that the spare stage wrote
check-spare-cells:
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; CHECK_DB=$(CHECK_DB) $(SPARE_CHECK) 2>&1 | tee $(CHECK_OUT)/spare-cells.log \
	  | grep -v "$(OPENROAD_BANNER)"

# Check them on the global placement, as CI builds it
check-spare-cells-global: $(FLOW_OUT)/3_1_global.odb
	@$(MAKE) --no-print-directory check-spare-cells CHECK_DB=$(FLOW_OUT)/3_1_global.odb

# Show the check failing on a copy with one spare moved by ten sites, one output joined to a net and one clock pin
# left open, and the constraint check finding that clock pin unclocked
SPARE_FAULTS_DB = $(CHECK_OUT)/spare_cells_faults.odb
check-spare-cells-negative: $(NEGATIVE_DB)
	@mkdir -p $(CHECK_OUT)
	@echo "check-spare-cells-negative: expecting spare_00_nand2_0 moved, spare_00_inv_0/Y connected and spare_00_dfrbp_0/CLK open"
	@CHECK_DB=$(NEGATIVE_DB) CASE_DB=$(SPARE_FAULTS_DB) $(OPENROAD) tests/cases/spare_cells_faults.tcl \
	    > $(CHECK_OUT)/spare_cells_faults.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/spare_cells_faults.log; echo "check-spare-cells-negative: FAIL, no faulty database"; exit 1; }
	@grep "^faults:" $(CHECK_OUT)/spare_cells_faults.log
	@if CHECK_DB=$(SPARE_FAULTS_DB) $(SPARE_CHECK) > $(CHECK_OUT)/spare-cells-negative.log 2>&1; then \
	  echo "check-spare-cells-negative: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^check: FAIL" $(CHECK_OUT)/spare-cells-negative.log
	@for line in "check: FAIL spare-cells places: 1 moved or not fixed: spare_00_nand2_0" \
	    "check: FAIL spare-cells inputs: 1 not tied to a spare tie cell: spare_00_dfrbp_0/CLK" \
	    "check: FAIL spare-cells outputs: 1 on a net: spare_00_inv_0/Y" "check: 7 passed, 3 failed"; do \
	  grep -qxF "$$line" $(CHECK_OUT)/spare-cells-negative.log \
	    || { echo "check-spare-cells-negative: FAIL, no line '$$line'"; exit 1; }; \
	done
	@echo "check-spare-cells-negative: expecting the constraint check to find spare_00_dfrbp_0/CLK unclocked"
	@if FLOW_OUT=$(CHECK_OUT) CHECK_DB=$(SPARE_FAULTS_DB) CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl \
	    > $(CHECK_OUT)/spare-cells-negative-constraints.log 2>&1; then \
	  echo "check-spare-cells-negative: FAIL, the constraint check passed an open spare clock pin"; exit 1; fi
	@grep "^check: FAIL" $(CHECK_OUT)/spare-cells-negative-constraints.log
	@grep -q "^check: FAIL setup func: 2 lines from check_setup, first: Warning: There are [0-9]* unclocked register/latch pins\.$$" \
	    $(CHECK_OUT)/spare-cells-negative-constraints.log \
	  && grep -qx "check_constraints:  *spare_00_dfrbp_0/CLK" $(CHECK_OUT)/spare-cells-negative-constraints.log \
	  || { echo "check-spare-cells-negative: FAIL, not the unclocked spare pin expected"; exit 1; }
	@echo "check-spare-cells-negative: PASS, both checks failed as they should"
