# Slew and capacitance miss counter of the flow

.PHONY: check-electrical-count

# Count written reports on the global-placement database, among them two that must stop the count
check-electrical-count: $(FLOW_OUT)/3_1_global.odb
	CHECK_DB=$(FLOW_OUT)/3_1_global.odb $(OPENROAD) checks/electrical_count.tcl 2>&1 | grep "electrical-count"; \
	  test $${PIPESTATUS[0]} -eq 0
