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

.PHONY: eco eco-src eco-synth eco-bench eco-flow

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
