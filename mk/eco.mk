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
ECO_BENCH_FAILS := trig_missed
eco-bench-negative: eco-base-src
	@echo "eco-bench-negative: expecting the patched bench to fail on the 2.0 RTL"
	@if signoff run $(ECO_CONFIG) -D src=$(ECO_BASE_SRC) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/eco_bench_negative > $(CI_OUT)/eco_bench_negative.log 2>&1; then \
	  cat $(CI_OUT)/eco_bench_negative.log; echo "eco-bench-negative: FAIL, the bench passed the 2.0 RTL"; exit 1; fi
	@grep -E "FAIL|fail" $(CI_OUT)/eco_bench_negative.log | head -20
	@for test in $(ECO_BENCH_FAILS); do \
	  grep -q "test=$$test" $(CI_OUT)/eco_bench_negative.log \
	    || { echo "eco-bench-negative: FAIL, no failure of $$test reported"; exit 1; }; \
	done
	@echo "eco-bench-negative: PASS, the bench failed as it should"
