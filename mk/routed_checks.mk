# Checks of the routed stages

.PHONY: check-routed-checks

# Run the routed repair's pad check and the final stage's filler check on the global-placement database, each
# once as it stands and once on a broken copy that must stop it
check-routed-checks: $(FLOW_OUT)/3_1_global.odb
	CHECK_DB=$(FLOW_OUT)/3_1_global.odb $(OPENROAD) checks/routed_checks.tcl 2>&1 | grep "routed-checks"; \
	  test $${PIPESTATUS[0]} -eq 0
