# Revision 2.1 engineering change
# The change runs on the 2.0 final database in FLOW_OUT and writes its own build folder. Its RTL and testbench
# changes are the patches in eco/, applied to a copy of the sources in ECO_SRC.
ECO_SRC := build/eco/src
ECO_BASE_SRC := build/eco/base_src
ECO_SYNTH := build/eco/synth
ECO_OUT := build/eco/flow
ECO_CONFIG := signoff/bhangradrum_eco.toml
ECO_SIGNOFF_OUT := build/signoff/bhangradrum-eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_START ?= $(FLOW_OUT)/6_final.odb

.PHONY: eco-src eco-base-src eco-synth eco-bench eco-bench-negative

# Copy the sources into a folder and apply patches to the copy
# The copy is rewritten only where its content changes, so that the synthesis key sees content alone.
define eco_copy
	@rm -rf $(1).new && mkdir -p $(1).new
	@cp -r rtl tb tests flow design.json $(1).new/
	@for patch in $(2); do \
	  patch -d $(1).new -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch to $(1)"; \
	done
	@python3 -c 'import json, sys; \
	  src = sys.argv[1]; path = src + ".new/design.json"; design = json.load(open(path)); \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [src + "/" + name for name in design["bench"]["inc"]]; \
	  design["bench"]["data"] = [src + "/" + name for name in design["bench"]["data"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(1)
	@mkdir -p $(1)
	@cd $(1).new && find . -type f | while read file; do \
	  cmp -s $$file ../$(notdir $(1))/$$file || { mkdir -p ../$(notdir $(1))/$$(dirname $$file); \
	    cp $$file ../$(notdir $(1))/$$file; }; \
	done
	@rm -rf $(1).new
endef

eco-src:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

# The 2.0 RTL with the patched bench, for the bench's failing case
eco-base-src:
	$(call eco_copy,$(ECO_BASE_SRC),$(ECO_BENCH_PATCHES))

# Synthesize the patched RTL, the reference of the change's equivalence
eco-synth: eco-src
	@$(MAKE) --no-print-directory FLOW_OUT=$(ECO_SYNTH) RTL="$(ECO_RTL)" $(ECO_SYNTH)/1_synth.v

# Run the patched bench on the patched RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco_bench

# Run the patched bench on the 2.0 RTL and expect the revision's tests to fail
# Each listed run must stand as failed in the sign-off's list, and its own log must hold a failed check of the
# new flag, because the ID check fails on 2.0 as well and would hide a flag test that passes.
ECO_BENCH_FAILS := trig_missed
ECO_BENCH_FAIL_TEXT := TRIG_MISSED
ECO_NEGATIVE_OUT := $(CI_OUT)/eco_bench_negative
eco-bench-negative: eco-base-src
	@echo "eco-bench-negative: expecting the patched bench to fail on the 2.0 RTL"
	@if signoff run $(ECO_CONFIG) -D src=$(ECO_BASE_SRC) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(ECO_NEGATIVE_OUT) > $(ECO_NEGATIVE_OUT).log 2>&1; then \
	  cat $(ECO_NEGATIVE_OUT).log; echo "eco-bench-negative: FAIL, the bench passed the 2.0 RTL"; exit 1; fi
	@grep -E "^ +fail run/" $(ECO_NEGATIVE_OUT).log | cut -c1-150
	@for test in $(ECO_BENCH_FAILS); do \
	  grep -qE "^ +fail run/test=$$test(,|:)" $(ECO_NEGATIVE_OUT).log \
	    || { echo "eco-bench-negative: FAIL, the run test=$$test is not listed as failed"; exit 1; }; \
	  grep -hE "^BENCH FAIL .*$(ECO_BENCH_FAIL_TEXT)" $(ECO_NEGATIVE_OUT)/bench/run.test=$$test,*.log \
	    $(ECO_NEGATIVE_OUT)/bench/run.test=$$test.log 2>/dev/null | head -3 | grep . \
	    || { echo "eco-bench-negative: FAIL, test=$$test failed no $(ECO_BENCH_FAIL_TEXT) check"; exit 1; }; \
	done
	@echo "eco-bench-negative: PASS, the bench failed as it should"

# Change stages
# Each stage has a key of its inputs' content, as the flow's stages do. The route step starts only once the
# edited netlist has passed the equivalence with the patched RTL, and it makes the same edit again in the
# router's session.
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_INPUTS := eco/eco.tcl $(FLOW_COMMON) flow/routed_checks.tcl flow/rename_nets.tcl $(FLOW_SDC)
ECO_MODES := func bist shift

.PHONY: eco eco-start eco-timing $(addprefix eco-timing-,$(ECO_MODES))

define eco_stage
	@mkdir -p $(ECO_OUT)
	@echo "eco: $(1) started"
	@start=$$SECONDS; FLOW_OUT=$(ECO_OUT) ECO_START=$(ECO_START) ECO_POINTS=$(ECO_OUT)/points.tcl $(2) \
	  $(OPENROAD) eco/eco.tcl > $(ECO_OUT)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_OUT)/$(1).log; echo "eco: $(1) failed, see $(ECO_OUT)/$(1).log"; exit 1; }; \
	  echo "eco: $(1) took $$((SECONDS - start)) s" | tee $(ECO_OUT)/$(1).time
endef

eco-start:
	@test -s $(ECO_START) || { echo "eco: no 2.0 database $(ECO_START); build it with make $(ECO_START)"; exit 1; }

# Find the netlist points by their function on the 2.0 netlist
$(ECO_OUT)/points.key: eco-start FORCE
	$(call flow_key,$(FLOW_OUT)/6_final.v eco/find_points.py $(ECO_LIBERTY))
$(ECO_OUT)/points.tcl: $(ECO_OUT)/points.key
	python3 eco/find_points.py --netlist $(FLOW_OUT)/6_final.v --liberty $(ECO_LIBERTY) --out $@ --patterns 8192

$(ECO_OUT)/6_1_edit.key: $(ECO_OUT)/points.tcl FORCE
	$(call flow_key,$(ECO_START) $(ECO_OUT)/points.tcl $(ECO_INPUTS))
$(ECO_OUT)/6_1_edit.odb: $(ECO_OUT)/6_1_edit.key
	$(call eco_stage,edit,ECO_STEP=edit)
	@grep "^eco: .* spare cells in use" $(ECO_OUT)/edit.log

# Judge the edited netlist by equivalence with the patched RTL
$(ECO_OUT)/6_1_edit.equiv: $(ECO_OUT)/6_1_edit.odb $(ECO_SYNTH)/1_synth.v
	signoff run $(ECO_CONFIG) -D flow=$(ECO_OUT) -D base=$(FLOW_OUT) -D synth=$(ECO_SYNTH) -D final=6_1_edit \
	  --only equiv -j $(SIGNOFF_JOBS) --out $(ECO_OUT)/equiv_edit
	@date > $@

$(ECO_OUT)/6_final.key: $(ECO_OUT)/6_1_edit.equiv FORCE
	$(call flow_key,$(ECO_START) $(ECO_OUT)/6_1_edit.v $(ECO_OUT)/points.tcl $(ECO_INPUTS))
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

# Run the change alone on an existing 2.0 build
eco: eco-start eco-synth
	@$(MAKE) --no-print-directory $(ECO_OUT)/6_final.gds eco-timing

# Sign-off of the change
# The command runs on the change's database, then the own checks as for 2.0: the floorplan and scan check, the
# layout checks (utilization, keep-out, channel spread, interlock), the spare check without the spares in use,
# the grid checks at 1.25 times the peak window, scan shift, four states and the final-netlist runs.
ECO_SPEF_DIR := $(ECO_SIGNOFF_OUT)/parasitics
ECO_USED_SPARES := $(ECO_OUT)/reports/eco_spares.txt
ECO_OWN_CHECKS := eco-check-final-floorplan eco-check-layout eco-check-spare-cells eco-check-spare-cells-negative \
  eco-check-power eco-scan-shift eco-four-state eco-final-sim eco-final-sim-negative eco-masks eco-nets

.PHONY: signoff-eco eco-antenna-strict eco-handoff eco-check-spare-cells-negative $(ECO_OWN_CHECKS)

signoff-eco:
	@status=0; \
	signoff run $(ECO_CONFIG) -D flow=$(ECO_OUT) -D base=$(FLOW_OUT) -D synth=$(ECO_SYNTH) -j $(SIGNOFF_JOBS) \
	  --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff-eco: $$check FAILED"; }; \
	done; \
	exit $$status

eco-check-final-floorplan:
	CHECK_DB=$(ECO_OUT)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_OUT)/check_final_floorplan.log | grep "^check"
	@grep -q "^check: 0 failed" $(ECO_OUT)/check_final_floorplan.log

eco-check-layout:
	@$(MAKE) --no-print-directory check-layout CHECK_DB=$(ECO_OUT)/6_final.odb CHECK_OUT=$(ECO_OUT)/checks \
	  CHECK_SPEF_DIR=$(ECO_SPEF_DIR)

# Check the spares that are left, against 2.0's plan
eco-check-spare-cells:
	@$(MAKE) --no-print-directory check-spare-cells CHECK_DB=$(ECO_OUT)/6_final.odb CHECK_OUT=$(ECO_OUT)/checks \
	  SPARE_PLAN=$(FLOW_OUT)/spare_cells.csv SPARE_CHECK_EXTRA="CHECK_SPARES_USED=$(ECO_USED_SPARES)"

# Show the spare check failing when a spare in use is left off the list
ECO_USED_SHORT := $(ECO_OUT)/checks/eco_spares_short.txt
eco-check-spare-cells-negative:
	@mkdir -p $(ECO_OUT)/checks
	@tail -n +2 $(ECO_USED_SPARES) > $(ECO_USED_SHORT)
	@left=$$(head -1 $(ECO_USED_SPARES) | cut -d' ' -f1); \
	echo "eco-check-spare-cells-negative: expecting $$left, in use but not listed, to fail"; \
	if CHECK_DB=$(ECO_OUT)/6_final.odb CHECK_SPARES=$(FLOW_OUT)/spare_cells.csv CHECK_OUT=$(ECO_OUT)/checks \
	    CHECK_SPARES_USED=$(ECO_USED_SHORT) $(OPENROAD) checks/spare_cells.tcl \
	    > $(ECO_OUT)/checks/spare-cells-negative.log 2>&1; then \
	  echo "eco-check-spare-cells-negative: FAIL, the check passed a spare in use"; exit 1; fi; \
	grep "^check: FAIL" $(ECO_OUT)/checks/spare-cells-negative.log; \
	grep -q "^check: FAIL spare-cells outputs: .*$$left" $(ECO_OUT)/checks/spare-cells-negative.log \
	  || { echo "eco-check-spare-cells-negative: FAIL, not the failure expected"; exit 1; }
	@echo "eco-check-spare-cells-negative: PASS, the check failed as it should"

eco-check-power:
	@$(MAKE) --no-print-directory check-power POWER_DB=$(ECO_OUT)/6_final.odb \
	  POWER_CHECKS_OUT=$(ECO_OUT)/checks/grid POWER_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json

# Shift random data through every chain of the change's database
# The change keeps the chains, so their lengths come from the 2.0 stitch log.
eco-scan-shift:
	FLOW_OUT=$(ECO_OUT) SCAN_DB=$(ECO_OUT)/6_final.odb STITCH_LOG=$(FLOW_OUT)/stitch.log python3 checks/scan_shift.py

eco-four-state:
	FLOW_OUT=$(ECO_OUT) NETLIST=$(ECO_OUT)/6_final.v python3 checks/four_state.py

# Read the change's stream with the stricter antenna deck
eco-antenna-strict:
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_OUT)/6_final.gds ANTENNA_OUT=$(ECO_OUT)/checks/antenna_strict

# Hand-off views of the change, with its sign-off's parasitics
# The sub-make's FLOW_OUT is the change's folder, so its ECO_OUT moves aside, or the flow's and the change's
# stage rules would name the same files.
# The spare file of the hand-off marks each spare in use with the net that it drives.
eco-handoff: $(ECO_OUT)/spare_cells.csv
	@$(MAKE) --no-print-directory handoff FLOW_OUT=$(ECO_OUT) ECO_OUT=$(ECO_OUT)/handoff_work/eco \
	  CHECK_SPEF_DIR=$(ECO_SPEF_DIR) HANDOFF_SPARES=$(FLOW_OUT)/spare_cells.csv \
	  HANDOFF_SPARES_FILE=$(ECO_OUT)/spare_cells.csv HANDOFF_SPARE_CHECK_EXTRA="CHECK_SPARES_USED=$(ECO_USED_SPARES)"

$(ECO_OUT)/spare_cells.csv: $(FLOW_OUT)/spare_cells.csv $(ECO_OUT)/6_final.odb
	python3 -c 'import sys; \
	  used = {line.split()[0]: line.split()[5] for line in open(sys.argv[2]) if line.strip()}; \
	  rows = open(sys.argv[1]).read().splitlines(); \
	  assert rows[0] == "group,instance,master,x_um,y_um,orient", rows[0]; \
	  out = [rows[0] + ",use"] + [row + "," + used.pop(row.split(",")[1], "") for row in rows[1:]]; \
	  assert not used, used; \
	  open(sys.argv[3], "w").write("\n".join(out) + "\n")' $(FLOW_OUT)/spare_cells.csv $(ECO_USED_SPARES) $@

# Compare the streams of 2.0 and 2.1 layer by layer and name the masks that change
# Only metal, via and their fill may differ in a metal-only change.
.PHONY: eco-masks eco-masks-negative
eco-masks:
	@mkdir -p $(ECO_OUT)/checks
	@python3 checks/gds_compare.py --layers $(FLOW_OUT)/6_final.gds $(ECO_OUT)/6_final.gds > $(ECO_OUT)/checks/masks.log \
	  2>&1; grep -v "^gds-compare:   " $(ECO_OUT)/checks/masks.log
	python3 checks/masks.py $(ECO_OUT)/checks/masks.log

# Show the mask check failing on a comparison that names an Activ difference and a standard cell
eco-masks-negative:
	@echo "eco-masks-negative: expecting Activ and sg13g2_nand2_1 to be named"
	@if python3 checks/masks.py tests/cases/masks_base_layer.log > $(CI_OUT)/masks_negative.log 2>&1; then \
	  echo "eco-masks-negative: FAIL, the check passed a base layer"; exit 1; fi
	@grep -qxF "check: FAIL masks: 2 base layers or cells differ: Activ drawing 1/0, instances of sg13g2_nand2_1" \
	    $(CI_OUT)/masks_negative.log \
	  || { cat $(CI_OUT)/masks_negative.log; echo "eco-masks-negative: FAIL, not the failure expected"; exit 1; }
	@echo "eco-masks-negative: PASS, the check failed as it should"

# Pictures of the change for the run record
.PHONY: eco-picture
eco-picture:
	ECO_OUT=$(ECO_OUT) PICTURE_OUT=runs/images QT_QPA_PLATFORM=offscreen openroad -no_init -gui eco/picture.tcl

# List the nets whose wiring the change moved, and those of them that its edit did not touch
.PHONY: eco-nets
eco-nets:
	@mkdir -p $(ECO_OUT)/checks
	python3 checks/net_diff.py $(FLOW_OUT)/6_final.def $(ECO_OUT)/6_final.def $(ECO_OUT)/reports/eco_nets.txt \
	  | tee $(ECO_OUT)/checks/net_diff.txt | grep -v -e "^net-diff: new " -e "^net-diff: rerouted [^ ]*$$"
