# Hand-off views and pinout
# The views are written from the final database and stream that FLOW_OUT already holds (make flow-gds or make
# signoff builds them). The target names no stage of the flow as a prerequisite, so that it never rebuilds or
# touches a finished build folder, and every scratch file goes to HANDOFF_WORK.
HANDOFF_OUT ?= $(FLOW_OUT)/handoff
HANDOFF_WORK ?= $(FLOW_OUT)/handoff_work
HANDOFF_JOBS ?= 1
HANDOFF_DB := $(FLOW_OUT)/6_final.odb
HANDOFF_GDS := $(FLOW_OUT)/6_final.gds
HANDOFF_SPARES := $(FLOW_OUT)/spare_cells.csv
HANDOFF_SPARES_FILE ?= $(HANDOFF_SPARES)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
HANDOFF_FILES := bhangradrum.gds bhangradrum.lef bhangradrum.v bhangradrum_pg.v \
  $(HANDOFF_CORNERS:%=bhangradrum_%.lib) $(HANDOFF_CORNERS:%=bhangradrum_%.spef) \
  $(HANDOFF_MODES:%=bhangradrum_%.sdc) spare_cells.csv manifest.txt
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=handoff-model-%)
HANDOFF_SDC := $(HANDOFF_MODES:%=handoff-sdc-%)

.PHONY: handoff handoff-check handoff-check-negative handoff-inputs handoff-gds handoff-spares handoff-abstract \
  handoff-parasitics $(HANDOFF_MODELS) $(HANDOFF_SDC) handoff-manifest pinout pinout-check pinout-check-negative

# Run one hand-off step in an OpenROAD session of its own
# The arguments are the step's name and its environment. Sessions run one thread each and one at a time by
# default, because each writes the corners' Liberty copies to the same work folder, and two at once once left
# one of them reading half a file.
define handoff_step
	@echo "handoff: $(1) started"
	@start=$$SECONDS; FLOW_OUT=$(FLOW_OUT) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=1 \
	  $(2) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }; \
	  echo "handoff: $(1) took $$((SECONDS - start)) s"
endef

handoff:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-manifest && $(MAKE) --no-print-directory handoff-check \
	  || { echo "handoff: FAIL"; exit 1; }; \
	echo "handoff: took $$((SECONDS - start)) s"

# Check that every view is there and not empty
handoff-check:
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_OUT)/$$file || { echo "handoff: FAIL $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "handoff: PASS $(words $(HANDOFF_FILES)) files in $(HANDOFF_OUT)"

# Show the view check failing on an empty timing model
handoff-check-negative:
	@echo "handoff-check-negative: expecting an empty typical timing model"
	@sh tests/cases/handoff_empty_view.sh $(HANDOFF_OUT) $(HANDOFF_WORK)/empty_view bhangradrum_typ_1p20V_25C.lib
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_OUT=$(HANDOFF_WORK)/empty_view \
	    > $(HANDOFF_WORK)/handoff_negative.log 2>&1; then \
	  echo "handoff-check-negative: FAIL, the check passed an empty view"; exit 1; fi
	@grep "^handoff: FAIL bhangradrum_typ_1p20V_25C.lib is missing or empty" $(HANDOFF_WORK)/handoff_negative.log \
	  || { echo "handoff-check-negative: FAIL, not the failure expected"; exit 1; }
	@echo "handoff-check-negative: PASS, the check failed as it should"

# Check the inputs and clear the old views
handoff-inputs:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SPARES); do \
	  test -s $$input || { echo "handoff: no $$input, build it with make flow-gds"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	@rm -f $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES))

# Copy the sealed and filled stream that the sign-off reads
handoff-gds: handoff-inputs
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/bhangradrum.gds

# Copy the spare cells' planned places for a later metal-only change, once the final database is held to them
handoff-spares: handoff-inputs
	@$(MAKE) --no-print-directory check-spare-cells CHECK_DB=$(HANDOFF_DB) SPARE_PLAN=$(HANDOFF_SPARES) \
	  SPARE_CHECK_EXTRA="$(HANDOFF_SPARE_CHECK_EXTRA)" CHECK_OUT=$(HANDOFF_WORK) > $(HANDOFF_WORK)/spare_cells.log 2>&1 \
	  || { grep "^check" $(HANDOFF_WORK)/spare_cells.log; echo "handoff: the final database is not the spare plan"; exit 1; }
	cp $(HANDOFF_SPARES_FILE) $(HANDOFF_OUT)/spare_cells.csv

handoff-abstract: handoff-inputs
	$(call handoff_step,abstract,HANDOFF_STEP=abstract)

# Extract the parasitics, or take the sign-off's when CHECK_SPEF_DIR names its folder
handoff-parasitics: handoff-inputs
ifdef CHECK_SPEF_DIR
	@for corner in $(HANDOFF_CORNERS); do \
	  found=$$(ls $(CHECK_SPEF_DIR)/*$${corner%%_*}*.spef 2>/dev/null); \
	  test $$(echo "$$found" | wc -w) -eq 1 \
	    || { echo "handoff: expected one *$${corner%%_*}*.spef in $(CHECK_SPEF_DIR), found: $$found"; exit 1; }; \
	  cp $$found $(HANDOFF_OUT)/bhangradrum_$$corner.spef; \
	  echo "handoff: took $$found for $$corner"; \
	done
	@echo "copied from $(abspath $(CHECK_SPEF_DIR)), the sign-off's parasitics" > $(HANDOFF_WORK)/parasitics.txt
else
	$(call handoff_step,extract,HANDOFF_STEP=extract)
	@echo "extracted from the final database with the kit's rules, capacitance times 1.12 (slow) and 0.88 (fast)" \
	  > $(HANDOFF_WORK)/parasitics.txt
endif

$(HANDOFF_MODELS): handoff-model-%: handoff-parasitics
	$(call handoff_step,model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$*)

$(HANDOFF_SDC): handoff-sdc-%: handoff-inputs
	$(call handoff_step,sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$*)

# List the views with their sources, sizes and checksums
handoff-manifest: handoff-gds handoff-spares handoff-abstract $(HANDOFF_MODELS) $(HANDOFF_SDC)
	@{ echo "Bhangradrum-HFC hand-off views"; \
	  echo "database: $(abspath $(HANDOFF_DB))"; \
	  echo "stream: $(abspath $(HANDOFF_GDS))"; \
	  echo "parasitics: $$(cat $(HANDOFF_WORK)/parasitics.txt)"; \
	  echo "timing models: func mode, one session for each corner, on these parasitics"; \
	  echo; \
	  cd $(HANDOFF_OUT) && sha256sum $(filter-out manifest.txt,$(HANDOFF_FILES)) \
	    | while read sum file; do printf "%-36s %12d  %s\n" $$file $$(stat -c %s $$file) $$sum; done; \
	} > $(HANDOFF_OUT)/manifest.txt
	@cat $(HANDOFF_OUT)/manifest.txt

# Pinout table of the integration notes
PINOUT_DB ?= $(HANDOFF_DB)
PINOUT := python3 flow/pinout.py --db $(PINOUT_DB) --work $(HANDOFF_WORK)

pinout:
	$(PINOUT) --out doc/pinout.rst

pinout-check:
	$(PINOUT) --out doc/pinout.rst --check

# Show the pinout check failing on a table with one wrong row
# The case row replaces the row of the same side and index in the committed table.
pinout-check-negative:
	@mkdir -p $(HANDOFF_WORK)
	@echo "pinout-check-negative: expecting one row to differ"
	@awk 'NR == FNR {if ($$1 ~ /^(west|north|east|south)$$/) row[$$1 " " $$2] = $$0; next} \
	  ($$1 " " $$2) in row {print row[$$1 " " $$2]; next} {print}' \
	  tests/cases/handoff_pinout_wrong_row.rst doc/pinout.rst > $(HANDOFF_WORK)/pinout_wrong_row.rst
	@if $(PINOUT) --out $(HANDOFF_WORK)/pinout_wrong_row.rst --check > $(HANDOFF_WORK)/pinout_negative.log 2>&1; then \
	  cat $(HANDOFF_WORK)/pinout_negative.log; echo "pinout-check-negative: FAIL, the check passed a wrong row"; exit 1; fi
	@cat $(HANDOFF_WORK)/pinout_negative.log
	@grep -q "^pinout: FAIL .* differs in 1 line" $(HANDOFF_WORK)/pinout_negative.log \
	  || { echo "pinout-check-negative: FAIL, not the one wrong row expected"; exit 1; }
	@echo "pinout-check-negative: PASS, the check failed as it should"
