# Bhangradrum-HFC build

SHELL := /bin/bash

# Physical flow
# Each stage has a key file that holds the hash of its inputs' content and settings. The key is rewritten
# only when that hash changes, so a stage runs again when its inputs change, not when their dates do.
FLOW_OUT ?= build/flow
LANES ?= 1
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl
FLOW_SDC := $(wildcard flow/constraints/*.sdc)
export FLOW_OUT

define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

define flow_stage
	@echo "flow: $(1) started"
	@start=$$SECONDS; $(2) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -30 $(FLOW_OUT)/$(1).log; echo "flow: $(1) failed, see $(FLOW_OUT)/$(1).log"; exit 1; }; \
	  echo "flow: $(1) took $$((SECONDS - start)) s" | tee $(FLOW_OUT)/$(1).time
endef

.PHONY: flow flow-synth flow-floorplan flow-grid flow-spares flow-global flow-place ci-flow check-floorplan \
  check-floorplan-negative check-constraints-negative FORCE

flow: $(FLOW_OUT)/3_place.odb
flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/2_1_floorplan.odb
flow-grid: $(FLOW_OUT)/2_3_grid.odb
flow-spares: $(FLOW_OUT)/2_4_spares.odb
flow-global: $(FLOW_OUT)/3_1_global.odb
flow-place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/1_synth.key: $(RTL) flow/synth.tcl flow/abc_speed.script FORCE
	$(call flow_key,$(RTL) flow/synth.tcl flow/abc_speed.script,LANES=$(LANES))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.key
	$(call flow_stage,synth,TMPDIR=/tmp LANES=$(LANES) RTL_FILES="$(RTL)" yosys -c flow/synth.tcl)
	@tail -1 $(FLOW_OUT)/synth_cells.txt

$(FLOW_OUT)/2_1_floorplan.key: $(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/2_1_floorplan.key
	$(call flow_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/2_2_scan.key: $(FLOW_OUT)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call flow_key,$(FLOW_OUT)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON))
$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_2_scan.key
	$(call flow_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_OUT)/2_3_grid.key: $(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl flow/pad_joins.tcl $(FLOW_COMMON) FORCE
	$(call flow_key,$(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl flow/pad_joins.tcl $(FLOW_COMMON))
$(FLOW_OUT)/2_3_grid.odb: $(FLOW_OUT)/2_3_grid.key
	$(call flow_stage,grid,$(OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/2_4_spares.key: $(FLOW_OUT)/2_3_grid.odb flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(call flow_key,$(FLOW_OUT)/2_3_grid.odb flow/spare_cells.tcl $(FLOW_COMMON))
$(FLOW_OUT)/2_4_spares.odb: $(FLOW_OUT)/2_4_spares.key
	$(call flow_stage,spares,$(OPENROAD) flow/spare_cells.tcl)
	@grep "^spares: .* groups from" $(FLOW_OUT)/spares.log

$(FLOW_OUT)/3_1_global.key: $(FLOW_OUT)/2_4_spares.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/2_4_spares.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/3_1_global.odb: $(FLOW_OUT)/3_1_global.key
	$(call flow_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_OUT)/3_place.key: $(FLOW_OUT)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.key
	$(call flow_stage,place,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)

$(FLOW_OUT)/4_1_tree.key: $(FLOW_OUT)/3_place.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/3_place.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_1_tree.odb: $(FLOW_OUT)/4_1_tree.key
	$(call flow_stage,tree,$(OPENROAD) flow/cts.tcl)

$(FLOW_OUT)/4_2_func.key: $(FLOW_OUT)/4_1_tree.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_1_tree.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_2_func.odb: $(FLOW_OUT)/4_2_func.key
	$(call flow_stage,repair_func,REPAIR_STEP=func $(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/4_3_bist.key: $(FLOW_OUT)/4_2_func.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_2_func.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_3_bist.odb: $(FLOW_OUT)/4_3_bist.key
	$(call flow_stage,repair_bist,REPAIR_STEP=bist $(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/4_4_shift.key: $(FLOW_OUT)/4_3_bist.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_3_bist.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_4_shift.odb: $(FLOW_OUT)/4_4_shift.key
	$(call flow_stage,repair_shift,REPAIR_STEP=shift $(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/4_cts.key: $(FLOW_OUT)/4_4_shift.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_4_shift.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.key
	$(call flow_stage,repair_final,REPAIR_STEP=final $(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/4_5_hold.key: $(FLOW_OUT)/4_cts.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_cts.odb flow/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/4_5_hold.odb: $(FLOW_OUT)/4_5_hold.key
	$(call flow_stage,repair_hold,REPAIR_STEP=hold $(OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/5_1_grt.key: $(FLOW_OUT)/4_5_hold.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/4_5_hold.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/5_1_grt.key
	$(call flow_stage,global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW_OUT)/5_2_route.key: $(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(call flow_key,$(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON))
$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_2_route.key
	$(call flow_stage,detail_route,$(OPENROAD) flow/detail_route.tcl)

$(FLOW_OUT)/5_3_antenna.key: $(FLOW_OUT)/5_2_route.odb flow/antenna.tcl flow/antenna_rounds.tcl $(FLOW_COMMON) FORCE
	$(call flow_key,$(FLOW_OUT)/5_2_route.odb flow/antenna.tcl flow/antenna_rounds.tcl $(FLOW_COMMON))
$(FLOW_OUT)/5_3_antenna.odb: $(FLOW_OUT)/5_3_antenna.key
	$(call flow_stage,antenna,$(OPENROAD) flow/antenna.tcl)

$(FLOW_OUT)/5_4_eco.key: $(FLOW_OUT)/5_3_antenna.odb flow/eco.tcl flow/rename_nets.tcl flow/antenna_rounds.tcl flow/routed_checks.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/5_3_antenna.odb flow/eco.tcl flow/rename_nets.tcl flow/antenna_rounds.tcl flow/routed_checks.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/5_4_eco.odb: $(FLOW_OUT)/5_4_eco.key
	$(call flow_stage,eco,ECO_STEP=func $(OPENROAD) flow/eco.tcl)

$(FLOW_OUT)/5_5_hold.key: $(FLOW_OUT)/5_4_eco.odb flow/eco.tcl flow/rename_nets.tcl flow/antenna_rounds.tcl flow/routed_checks.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/5_4_eco.odb flow/eco.tcl flow/rename_nets.tcl flow/antenna_rounds.tcl flow/routed_checks.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/5_5_hold.odb: $(FLOW_OUT)/5_5_hold.key
	$(call flow_stage,eco_hold,ECO_STEP=shift $(OPENROAD) flow/eco.tcl)

$(FLOW_OUT)/6_final.key: $(FLOW_OUT)/5_5_hold.odb flow/finish.tcl flow/routed_checks.tcl flow/antenna_rounds.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(call flow_key,$(FLOW_OUT)/5_5_hold.odb flow/finish.tcl flow/routed_checks.tcl flow/antenna_rounds.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.key
	$(call flow_stage,finish,$(OPENROAD) flow/finish.tcl)

.PHONY: flow-tree flow-cts flow-grt flow-route flow-final
flow-tree: $(FLOW_OUT)/4_1_tree.odb
flow-cts: $(FLOW_OUT)/4_cts.odb
flow-grt: $(FLOW_OUT)/5_1_grt.odb
flow-route: $(FLOW_OUT)/5_2_route.odb
flow-final: $(FLOW_OUT)/6_final.odb

# Checks through global placement
# Scan chains are stitched after global placement, so CI runs the floorplan check with that flag.
FLOW_MODES := func bist shift

ci-flow: $(FLOW_OUT)/3_1_global.odb check-floorplan-negative check-constraints-negative
	@for mode in $(FLOW_MODES); do \
	  CHECK_DB=$(FLOW_OUT)/3_1_global.odb CHECK_MODE=$$mode $(OPENROAD) flow/check_constraints.tcl \
	    > $(FLOW_OUT)/check_constraints_$$mode.log 2>&1; \
	  grep "^check" $(FLOW_OUT)/check_constraints_$$mode.log; \
	  grep -q "^check: 0 failed" $(FLOW_OUT)/check_constraints_$$mode.log || failed=1; \
	done; exit $${failed:-0}
	CHECK_DB=$(FLOW_OUT)/3_1_global.odb CHECK_UNSTITCHED=1 $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_OUT)/check_floorplan.log | grep "^check"
	@grep -q "^check: 0 failed" $(FLOW_OUT)/check_floorplan.log

check-floorplan: $(FLOW_OUT)/3_place.odb
	CHECK_DB=$(FLOW_OUT)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/check_floorplan.log \
	  | grep "^check"
	@grep -q "^check: 0 failed" $(FLOW_OUT)/check_floorplan.log

# Show the floorplan check failing on a macro in the keep-out
check-floorplan-negative:
	@mkdir -p $(FLOW_OUT)
	@echo "check-floorplan-negative: expecting a keep-out failure"
	@if CHECK_DB=tests/cases/floorplan_macro_in_keepout.def CHECK_UNSTITCHED=1 $(OPENROAD) flow/check_floorplan.tcl \
	    > $(FLOW_OUT)/check_floorplan_negative.log 2>&1; then \
	  echo "check-floorplan-negative: FAIL, the check passed a macro in the keep-out"; exit 1; fi
	@grep "^check: FAIL keep-out" $(FLOW_OUT)/check_floorplan_negative.log \
	  || { echo "check-floorplan-negative: FAIL, no keep-out failure reported"; exit 1; }
	@echo "check-floorplan-negative: PASS, the check failed as it should"

# Show the constraint check failing on a port name that matches nothing
check-constraints-negative: $(FLOW_OUT)/3_1_global.odb
	@echo "check-constraints-negative: expecting an unmatched name"
	@if CHECK_DB=$(FLOW_OUT)/3_1_global.odb CHECK_MODE=func CHECK_SDC=tests/cases/constraints_unmatched.sdc \
	    $(OPENROAD) flow/check_constraints.tcl > $(FLOW_OUT)/check_constraints_negative.log 2>&1; then \
	  echo "check-constraints-negative: FAIL, the check passed a misspelt port"; exit 1; fi
	@grep "^check: FAIL sdc func" $(FLOW_OUT)/check_constraints_negative.log \
	  || { echo "check-constraints-negative: FAIL, no unmatched name reported"; exit 1; }
	@echo "check-constraints-negative: PASS, the check failed as it should"

# Model, bench and sign-off
SIGNOFF_CONFIG := signoff/bhangradrum.toml
SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: model bench mutants early ci signoff

model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_sine_table.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

early: $(FLOW_OUT)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) --early $(FLOW_OUT)/3_1_global.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

# Run every check of continuous integration and count the steps
# The layout negatives here need no more than the global-placement database.
CI_STEPS := model mutants ci-flow early check-spare-cells-global check-spare-cells-negative ci-scan four-state \
  four-state-negative check-utilization-negative check-keep-out-negative check-channel-spread-negative check-frame-end-negative \
  check-reset-race-negative check-power-sources check-power-sources-negative check-electrical-count check-routed-checks \
  antenna-strict-negative gds-compare-cases gds-compare-negative power-groups-negative \
  enable-activity-units-negative enable-activity-cases enable-activity-negative bench-negative bench-2-1-negative \
  bench-3-0-negative bench-3-2-negative final-sim-sweeps-negative

# Prove the changed modules three at a time
.PHONY: ci-rtl-equiv
ci-rtl-equiv:
	@$(MAKE) --no-print-directory -j3 rtl-equiv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: step $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Stages and checks kept in their own files
include $(sort $(wildcard mk/*.mk))

# Whole sign-off
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The target builds the chip to its filled stream, then runs the sign-off and the stricter antenna reading of the
# stream side by side. The sign-off runs the command first, then the project's own checks on the same final
# database and netlist. Every step runs whatever failed before it, and the target fails if any step did.
SIGNOFF_OUT := build/signoff/bhangradrum
FINAL_NETLIST := $(FLOW_OUT)/6_final.v
OWN_CHECKS := check-final-floorplan check-power-sources check-layout check-spare-cells check-power scan-shift-final \
  four-state-final final-sim scan-capture-final

.PHONY: check-final-floorplan scan-shift-final four-state-final signoff-base

check-final-floorplan: $(FLOW_OUT)/6_final.odb
	CHECK_DB=$(FLOW_OUT)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_OUT)/check_final_floorplan.log | grep "^check"
	@grep -q "^check: 0 failed" $(FLOW_OUT)/check_final_floorplan.log

scan-shift-final: $(FLOW_OUT)/6_final.odb
	SCAN_DB=$(FLOW_OUT)/6_final.odb python3 checks/scan_shift.py

four-state-final: $(FLOW_OUT)/6_final.odb
	NETLIST=$(FINAL_NETLIST) python3 checks/four_state.py

signoff: $(FLOW_OUT)/6_final.gds
	@$(MAKE) --no-print-directory -j2 signoff-base antenna-strict

signoff-base:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(MAKE) --no-print-directory $$check \
	    || { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	exit $$status

# Small layout picture of a stage for the documents
# The routed chip's picture is made from the final database: make picture PICTURE_STAGE=6_final PICTURE_NAME=chip
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placement
picture: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	mkdir -p doc/images
	cp $(FLOW_OUT)/$(PICTURE_STAGE).png doc/images/$(PICTURE_NAME).png

# Picture of the clock gates and spare cells on a stage's database for the run records
picture-gates: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	mkdir -p runs/images
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=runs/images/$(PICTURE_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/picture_gates.tcl

# Picture of the scan chains on a stage's database for the run records, each chain in its own colour
# make picture-chains PICTURE_STAGE=3_place PICTURE_NAME=release_3_0_scan_chains
picture-chains: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	mkdir -p runs/images
	PICTURE_STAGE=$(PICTURE_STAGE) CHAINS_FILE=$(FLOW_OUT)/$(PICTURE_STAGE)_chains.txt $(OPENROAD) flow/picture_chains.tcl
	python3 flow/picture_chains.py $(FLOW_OUT)/$(PICTURE_STAGE)_chains.txt runs/images/$(PICTURE_NAME).png \
	  --title "Scan chains on $(PICTURE_STAGE)"
