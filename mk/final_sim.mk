# Final netlist simulations

# The runs read $(FLOW_OUT)/6_final.v, its database and the sign-off's parasitics, and build nothing of the flow,
# so run them after the final stage and the sign-off. The parasitics are those in CHECK_SPEF_DIR, or else those
# of the sign-off run in SIGNOFF_OUT; the runner stops when the folder holds no SPEF of a corner.
FINAL_SIM_OUT ?= $(FLOW_OUT)/final_sim
FINAL_SIM_CORNERS ?= slow fast
FINAL_SIM_JOBS ?= 3
FINAL_SIM_SPEF_DIR = $(or $(CHECK_SPEF_DIR),$(SIGNOFF_OUT)/parasitics)
FINAL_SIM = FLOW_OUT=$(FLOW_OUT) FINAL_SIM_OUT=$(FINAL_SIM_OUT) CHECK_SPEF_DIR=$(FINAL_SIM_SPEF_DIR) \
  python3 checks/final_sim.py --jobs $(FINAL_SIM_JOBS)

.PHONY: final-sim final-sim-rtl final-sim-negative final-sim-interlock-negative final-sim-swap-negative \
  final-sim-burst-meet-negative final-sim-sweeps final-sim-sweeps-negative final-sim-parasitics

# Run BIST with and without a read fault, the interlock, a register swap, missed triggers, BURST meeting a
# burst and both sweeps at each corner
final-sim:
	$(FINAL_SIM) --corners "$(FINAL_SIM_CORNERS)"

# Run the same benches on the RTL
final-sim-rtl:
	$(FINAL_SIM) --rtl

# Slow the ilock_n pad by 35 ns and expect channels still high at 40 ns
final-sim-interlock-negative:
	$(FINAL_SIM) --negative interlock

# Expect the swapped settings right after the SWAP command, in the middle of a burst
final-sim-swap-negative:
	$(FINAL_SIM) --negative swap

# Run the BURST meeting test on revision 2.1's RTL and expect a BURST in F - 2 without REJECT
final-sim-burst-meet-negative: rtl-2-1
	$(FINAL_SIM) --rtl --rtl-dir $(RTL_2_1_OUT)/rtl --negative burst-meet

final-sim-negative: final-sim-interlock-negative final-sim-swap-negative final-sim-burst-meet-negative

# Sweep ilock_n across the swap decision and rst_n across a matrix write, at each corner
final-sim-sweeps:
	$(FINAL_SIM) --corners "$(FINAL_SIM_CORNERS)" --tests "ilock-swap-sweep reset-load-sweep"

# Inject a lost and a split swap, a cleared address bit, a cleared data bit and a wide macro window on the RTL,
# and expect each sweep step to fail
final-sim-sweeps-negative:
	$(FINAL_SIM) --rtl --negative ilock-swap-sweep
	$(FINAL_SIM) --rtl --negative reset-load-sweep

# Extract the final database's parasitics, one corner a run, for a build without a sign-off run, such as an
# earlier release's: make final-sim-parasitics, then make final-sim CHECK_SPEF_DIR=$(FINAL_SIM_OUT)/parasitics.
# Like the simulations, the target builds nothing of the flow and writes nothing into FLOW_OUT.
FINAL_SIM_THREADS ?= 4
FINAL_SIM_CORNER_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C

final-sim-parasitics: $(FINAL_SIM_CORNERS:%=final-sim-parasitics-%)

final-sim-parasitics-%:
	@test -s $(FLOW_OUT)/6_final.odb || { echo "final-sim: FAIL no $(FLOW_OUT)/6_final.odb"; exit 1; }
	@mkdir -p $(FINAL_SIM_OUT)/parasitics
	@echo "final-sim: extracting the $* corner of $(FLOW_OUT)/6_final.odb"
	@start=$$SECONDS; FINAL_SIM_CORNER=$* FINAL_SIM_DB=$(FLOW_OUT)/6_final.odb FINAL_SIM_THREADS=$(FINAL_SIM_THREADS) \
	  FINAL_SIM_SPEF=$(FINAL_SIM_OUT)/parasitics/$(patsubst $*:%,%,$(filter $*:%,$(FINAL_SIM_CORNER_NAMES))).spef \
	  $(OPENROAD) checks/final_sim_parasitics.tcl > $(FINAL_SIM_OUT)/parasitics/$*.log 2>&1 \
	  || { tail -20 $(FINAL_SIM_OUT)/parasitics/$*.log; echo "final-sim: FAIL extraction of the $* corner"; exit 1; }; \
	  grep "^final-sim: wrote" $(FINAL_SIM_OUT)/parasitics/$*.log; \
	  echo "final-sim: the $* corner took $$((SECONDS - start)) s"
