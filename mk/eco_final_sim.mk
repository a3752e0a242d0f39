# Revision 2.1 final netlist simulations
ECO_FINAL_SIM_OUT ?= $(ECO_OUT)/final_sim
ECO_FINAL_SIM_SPEF_DIR ?= $(ECO_SIGNOFF_OUT)/parasitics
ECO_FINAL_SIM_BASE_OUT ?= $(ECO_OUT)/final_sim_base
ECO_FINAL_SIM_TESTS := bist bist-fault interlock swap testmode-interlock trig-missed

.PHONY: eco-final-sim eco-final-sim-negative

# Run the 2.0 tests and the missed-trigger test on the change's database with the patched bench
eco-final-sim: eco-src
	FLOW_OUT=$(ECO_OUT) FINAL_SIM_OUT=$(ECO_FINAL_SIM_OUT) CHECK_SPEF_DIR=$(ECO_FINAL_SIM_SPEF_DIR) \
	  python3 checks/final_sim.py --jobs $(FINAL_SIM_JOBS) --corners "$(FINAL_SIM_CORNERS)" \
	  --tests "$(ECO_FINAL_SIM_TESTS)" --bench $(ECO_SRC)/tb/final_sim_tb.sv

# Run the missed-trigger test on the 2.0 database and require the flag's failure
eco-final-sim-negative: eco-base-src
	FLOW_OUT=$(FLOW_OUT) FINAL_SIM_OUT=$(ECO_FINAL_SIM_BASE_OUT) CHECK_SPEF_DIR=$(FINAL_SIM_SPEF_DIR) \
	  python3 checks/final_sim.py --jobs $(FINAL_SIM_JOBS) --negative trig-missed \
	  --bench $(ECO_BASE_SRC)/tb/final_sim_tb.sv
