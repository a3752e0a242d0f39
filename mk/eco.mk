# Revision 1.1 engineering change
# The change runs on the 1.0 final database in FLOW_OUT and writes its own build folder. Its RTL, testbench and
# check changes are the patches in eco/, applied to a copy of the sources in ECO_SRC.
ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_OUT := build/eco/flow
ECO_CONFIG := signoff/bhangradrum_eco.toml
ECO_SIGNOFF_OUT := build/signoff/bhangradrum-eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_START ?= $(FLOW_OUT)/6_final.odb

.PHONY: eco eco-src eco-synth eco-bench eco-start eco-timing $(addprefix eco-timing-,func bist shift)

# Copy the sources and apply the patches
# The copy is rewritten only where its content changes, so that the synthesis key sees content alone.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb flow design.json $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@python3 -c 'import json, sys; \
	  src = sys.argv[1]; path = src + ".new/design.json"; design = json.load(open(path)); \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [src + "/" + name for name in design["bench"]["inc"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_SRC).new && find . -type f | while read file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; \
	done
	@rm -rf $(ECO_SRC).new

# Synthesize the patched RTL, the reference of the change's equivalence
eco-synth: eco-src
	@$(MAKE) --no-print-directory FLOW_OUT=$(ECO_SYNTH) RTL="$(ECO_RTL)" $(ECO_SYNTH)/1_synth.v

# Run the patched bench on the patched RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco_bench

# Change stages
# Each stage has a key of its inputs' content, as the flow's stages do. The route step starts only once the
# edited netlist has passed both equivalence checks, and it makes the same edit again in the router's session.
ECO_INPUTS := eco/eco.tcl $(FLOW_COMMON) flow/antenna_rounds.tcl flow/routed_checks.tcl flow/rename_nets.tcl \
  $(FLOW_SDC)
ECO_MODES := func bist shift

define eco_stage
	@mkdir -p $(ECO_OUT)
	@echo "eco: $(1) started"
	@start=$$SECONDS; FLOW_OUT=$(ECO_OUT) ECO_START=$(ECO_START) $(2) $(OPENROAD) eco/eco.tcl \
	  > $(ECO_OUT)/$(1).log 2>&1 || { tail -30 $(ECO_OUT)/$(1).log; echo "eco: $(1) failed, see $(ECO_OUT)/$(1).log"; exit 1; }; \
	  echo "eco: $(1) took $$((SECONDS - start)) s" | tee $(ECO_OUT)/$(1).time
endef

eco-start:
	@test -s $(ECO_START) || { echo "eco: no 1.0 database $(ECO_START); build it with make flow-final"; exit 1; }

$(ECO_OUT)/6_1_edit.key: eco-start FORCE
	$(call flow_key,$(ECO_START) $(ECO_INPUTS))
$(ECO_OUT)/6_1_edit.odb: $(ECO_OUT)/6_1_edit.key
	$(call eco_stage,edit,ECO_STEP=edit)
	@grep "^eco: .* cells added" $(ECO_OUT)/edit.log

# Judge the edited netlist by equivalence
# The sign-off compares functional mode with the patched RTL, and the own proof compares test mode with 1.0.
$(ECO_OUT)/6_1_edit.equiv: $(ECO_OUT)/6_1_edit.odb $(ECO_SYNTH)/1_synth.v
	signoff run $(ECO_CONFIG) -D flow=$(ECO_OUT) -D base=$(FLOW_OUT) -D final=6_1_edit --only equiv \
	  -j $(SIGNOFF_JOBS) --out $(ECO_OUT)/equiv_edit
	$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_REVISION=$(ECO_OUT)/6_1_edit.v ECO_EQUIV_OUT=$(ECO_OUT)/equiv_edit_test
	@date > $@

$(ECO_OUT)/6_final.key: $(ECO_OUT)/6_1_edit.equiv FORCE
	$(call flow_key,$(ECO_START) $(ECO_OUT)/6_1_edit.v $(ECO_INPUTS))
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_final.key
	$(call eco_stage,route,ECO_STEP=route)

# Time the change on its own extraction
$(ECO_OUT)/6_final_slow.spef: $(ECO_OUT)/6_final.odb
	$(call eco_stage,extract,ECO_STEP=extract)

# The modes run one after another, because each session writes the corners' Liberty copies to the same folder.
eco-timing: $(ECO_OUT)/6_final_slow.spef
	@$(MAKE) --no-print-directory -j1 $(addprefix eco-timing-,$(ECO_MODES))

$(addprefix eco-timing-,$(ECO_MODES)): eco-timing-%:
	$(call eco_stage,time_$*,ECO_STEP=time ECO_MODE=$*)

$(ECO_OUT)/6_gds.key: $(ECO_OUT)/6_final.odb flow/gds.py FORCE
	$(call flow_key,$(ECO_OUT)/6_final.odb flow/gds.py,GDS_THREADS=$(GDS_THREADS))
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_gds.key
	@echo "eco: gds started"
	@python3 flow/gds.py --odb $(ECO_OUT)/6_final.odb --out $@ --threads $(GDS_THREADS) > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -30 $(ECO_OUT)/gds.log; echo "eco: gds failed, see $(ECO_OUT)/gds.log"; exit 1; }

# Run the change alone on an existing 1.0 build
eco: eco-start eco-synth
	@$(MAKE) --no-print-directory $(ECO_OUT)/6_final.gds eco-timing

# Sign-off of the change
# The command runs on the change's database, then the own checks: the floorplan and scan check with the
# patched chain trace, the layout and grid checks, scan shift, four states, the final-netlist runs and the
# test-mode equivalence with 1.0, each with its failing case.
ECO_SPEF_DIR := $(ECO_SIGNOFF_OUT)/parasitics
ECO_OWN_CHECKS := eco-check-final-floorplan eco-check-floorplan-negative eco-check-layout eco-check-power \
  eco-scan-shift eco-scan-shift-negative eco-four-state eco-four-state-negative eco-final-sim eco-final-sim-negative \
  eco-equiv-final eco-equiv-negative-final eco-shift-paths

.PHONY: signoff-eco eco-picture eco-shift-paths eco-check-floorplan-negative eco-antenna-strict eco-handoff eco-pinout-check $(ECO_OWN_CHECKS)

signoff-eco:
	@status=0; \
	signoff run $(ECO_CONFIG) -D flow=$(ECO_OUT) -D base=$(FLOW_OUT) -D synth=$(ECO_SYNTH) -j $(SIGNOFF_JOBS) \
	  --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff-eco: $$check FAILED"; }; \
	done; \
	exit $$status

eco-check-final-floorplan: eco-src
	CHECK_DB=$(ECO_OUT)/6_final.odb $(OPENROAD) $(ECO_SRC)/flow/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_OUT)/check_final_floorplan.log | grep "^check"
	@grep -q "^check: 0 failed" $(ECO_OUT)/check_final_floorplan.log

eco-check-layout:
	@$(MAKE) --no-print-directory check-layout CHECK_DB=$(ECO_OUT)/6_final.odb CHECK_OUT=$(ECO_OUT)/checks \
	  CHECK_SPEF_DIR=$(ECO_SPEF_DIR)

eco-check-power:
	@$(MAKE) --no-print-directory check-power POWER_DB=$(ECO_OUT)/6_final.odb \
	  POWER_CHECKS_OUT=$(ECO_OUT)/checks/grid POWER_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json

eco-equiv-final:
	@$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_REVISION=$(ECO_OUT)/6_final.v

eco-equiv-negative-final:
	@$(MAKE) --no-print-directory eco-equiv-negative ECO_EQUIV_REVISION=$(ECO_OUT)/6_final.v

# Show the patched chain trace failing where the interlock gate takes another net than ilock_n
eco-check-floorplan-negative: eco-src
	@echo "eco-check-floorplan-negative: expecting chain 0 to break off at its interlock gate"
	@CHECK_DB=$(ECO_OUT)/6_final.odb CASE_DB=$(ECO_OUT)/gate_off_interlock.odb $(OPENROAD) \
	  tests/cases/eco_gate_off_interlock.tcl > $(ECO_OUT)/gate_off_interlock.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gate_off_interlock.log; echo "eco-check-floorplan-negative: FAIL, no database"; exit 1; }
	@if CHECK_DB=$(ECO_OUT)/gate_off_interlock.odb $(OPENROAD) $(ECO_SRC)/flow/check_floorplan.tcl \
	    > $(ECO_OUT)/check_floorplan_negative.log 2>&1; then \
	  echo "eco-check-floorplan-negative: FAIL, the check passed a gate off the interlock"; exit 1; fi
	@grep "^check: FAIL scan chain 0: .*breaks off" $(ECO_OUT)/check_floorplan_negative.log \
	  || { echo "eco-check-floorplan-negative: FAIL, not the failure expected"; exit 1; }
	@echo "eco-check-floorplan-negative: PASS, the check failed as it should"

# Read the change's stream with the stricter antenna deck
eco-antenna-strict:
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_OUT)/6_final.gds ANTENNA_OUT=$(ECO_OUT)/checks/antenna_strict

# Hand-off views of the change, with its sign-off's parasitics
# The sub-make's FLOW_OUT is the change's folder, so its ECO_OUT moves aside, or the flow's and the change's
# stage rules would name the same files.
eco-handoff:
	@$(MAKE) --no-print-directory handoff FLOW_OUT=$(ECO_OUT) ECO_OUT=$(ECO_OUT)/handoff_work/eco \
	  CHECK_SPEF_DIR=$(ECO_SPEF_DIR)

# Compare the pinout table with the change's database, tracing the chains through the interlock gates
eco-pinout-check: eco-src
	python3 $(ECO_SRC)/flow/pinout.py --db $(ECO_OUT)/6_final.odb --work $(ECO_OUT)/handoff_work --out doc/pinout.rst --check

# Final netlist simulations of the change
# The runs take the change's database and netlist, its sign-off's parasitics and the patched bench. The
# test-mode interlock shifts through the scan chains, so it runs on netlists alone.
ECO_BENCH := $(ECO_SRC)/tb/final_sim_tb.sv
ECO_FINAL_SIM_TESTS := bist bist-fault interlock swap testmode-interlock
ECO_FINAL_SIM = FLOW_OUT=$(ECO_OUT) FINAL_SIM_OUT=$(ECO_OUT)/final_sim CHECK_SPEF_DIR=$(ECO_SPEF_DIR) \
  python3 checks/final_sim.py --jobs $(FINAL_SIM_JOBS) --bench $(ECO_BENCH)

.PHONY: eco-final-sim-negative eco-scan-shift-negative eco-four-state-negative

# Run the 1.0 benches and the test-mode interlock at each corner
eco-final-sim: eco-src
	$(ECO_FINAL_SIM) --corners "$(FINAL_SIM_CORNERS)" --tests "$(ECO_FINAL_SIM_TESTS)"

# Expect the 1.0 netlist's scan-output pads to stay high with ilock_n low
eco-final-sim-negative: eco-src
	FLOW_OUT=$(FLOW_OUT) FINAL_SIM_OUT=$(ECO_OUT)/final_sim_1p0 CHECK_SPEF_DIR=$(FINAL_SIM_SPEF_DIR) \
	  python3 checks/final_sim.py --jobs $(FINAL_SIM_JOBS) --bench $(ECO_BENCH) --negative testmode-interlock

# Shift random data through every chain of the change's database, with ilock_n high
# The change keeps the chains, so their lengths come from the 1.0 stitch log.
ECO_SCAN_SHIFT = FLOW_OUT=$(ECO_OUT) SCAN_DB=$(ECO_OUT)/6_final.odb STITCH_LOG=$(FLOW_OUT)/stitch.log \
  python3 checks/scan_shift.py

eco-scan-shift:
	$(ECO_SCAN_SHIFT)

# Break one link and expect that chain alone to fail
eco-scan-shift-negative:
	$(ECO_SCAN_SHIFT) --broken

# Reset the change's netlist in four states and watch the control outputs
# FLOW_OUT keeps the run's files in the change's folder, apart from the 1.0 run that signoff-base makes.
eco-four-state:
	FLOW_OUT=$(ECO_OUT) NETLIST=$(ECO_OUT)/6_final.v python3 checks/four_state.py

# Leave the reset behind spi_miso open and expect an unknown spi_miso
eco-four-state-negative:
	FLOW_OUT=$(ECO_OUT) NETLIST=$(ECO_OUT)/6_final.v python3 checks/four_state.py --broken

# Report the shift-mode paths from ilock_n through the interlock gates at each corner, on the sign-off's
# parasitics
ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

eco-shift-paths:
	@for corner in $(ECO_CORNERS); do \
	  FLOW_OUT=$(ECO_OUT) ECO_STEP=paths ECO_CORNER=$$corner ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(OPENROAD) eco/eco.tcl \
	    > $(ECO_OUT)/paths_$$corner.log 2>&1 || { tail -20 $(ECO_OUT)/paths_$$corner.log; exit 1; }; \
	  echo "eco-shift-paths: $$corner"; grep -A12 "^max_delay\|^min_delay\|^Endpoint" $(ECO_OUT)/reports/eco_shift_paths_$${corner%%_*}.txt | head -30; \
	done

# Pictures of the new cells for the run record
eco-picture:
	ECO_OUT=$(ECO_OUT) PICTURE_OUT=runs/images QT_QPA_PLATFORM=offscreen openroad -no_init -gui eco/picture.tcl
