# Extra benches on faulty RTL

.PHONY: bench-negative bench-negative-swap-write bench-negative-reset-release bench-negative-bist-fault

BENCH_NEGATIVE_OUT ?= build/bench_negative
BENCH_NEGATIVE_JOBS ?= 3
BENCH_NEGATIVE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BENCH_NEGATIVE_SRAM := $(BENCH_NEGATIVE_PLATFORM)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

bench-negative: bench-negative-swap-write bench-negative-reset-release bench-negative-bist-fault

# Run of the sign-off's bench with the burst, carrier and swap tests
BENCH_BURST_RUN := test=burst+carrier_zero+carrier_trig+burst_write+swap_trig+swap_burst,seed=2

# Write the kit cells from Liberty
# The clock gate comes from the scan shift bench instead, because Liberty gives it no function.
$(BENCH_NEGATIVE_OUT)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(BENCH_NEGATIVE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(BENCH_NEGATIVE_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  delete sg13g2_slgcp_1; write_verilog -noattr $@"

# Build a bench on a patched copy of the RTL and expect its failure
# Arguments: case (tests/cases/CASE.patch), bench top, text of the expected BENCH FAIL line, and the bench's other
# files, if any.
define bench_negative
bench-negative-$(subst _,-,$(2:_tb=)): $(BENCH_NEGATIVE_OUT)/cells.v
	@echo "bench-negative: $(2) on the RTL with tests/cases/$(1).patch, expecting a failure"
	@rm -rf $(BENCH_NEGATIVE_OUT)/$(1)
	@mkdir -p $(BENCH_NEGATIVE_OUT)/$(1)
	@cp -r rtl $(BENCH_NEGATIVE_OUT)/$(1)/
	@patch -s -d $(BENCH_NEGATIVE_OUT)/$(1) -p1 < tests/cases/$(1).patch
	@verilator --binary --timing -j $(BENCH_NEGATIVE_JOBS) --top-module $(2) --timescale 1ns/1ps -Wno-fatal \
	    -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique -Itests --Mdir $(BENCH_NEGATIVE_OUT)/$(1)/obj -o bench \
	    $(BENCH_NEGATIVE_OUT)/cells.v tb/scan_shift_cells.v $(BENCH_NEGATIVE_SRAM) \
	    $(addprefix $(BENCH_NEGATIVE_OUT)/$(1)/,$(RTL)) $(4) tests/$(2).sv > $(BENCH_NEGATIVE_OUT)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BENCH_NEGATIVE_OUT)/$(1)/build.log; echo "bench-negative: FAIL, $(2) did not build"; exit 1; }
	@$(BENCH_NEGATIVE_OUT)/$(1)/obj/bench +period_ns=10 > $(BENCH_NEGATIVE_OUT)/$(1)/run.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(BENCH_NEGATIVE_OUT)/$(1)/run.log; then \
	  echo "bench-negative: FAIL, $(2) passed the faulty RTL"; exit 1; fi
	@grep "^BENCH FAIL .*$(3)" $(BENCH_NEGATIVE_OUT)/$(1)/run.log \
	  || { echo "bench-negative: FAIL, $(2) did not fail as expected, see $(BENCH_NEGATIVE_OUT)/$(1)/run.log"; exit 1; }
	@echo "bench-negative: PASS, $(2) failed as it should"
endef

# Slice 43 loads its shadow phase half a cycle early
$(eval $(call bench_negative,swap_write_early_phase,swap_write_tb,channel 43.* copied the new value))

# The core reset follows the pin in functional mode
$(eval $(call bench_negative,reset_release_no_sync,reset_release_tb,CARRIER reads 1193046 after a frame))

# Bank 6 drives its BIST write strobe inverted to the macro
$(eval $(call bench_negative,bist_fault_write_inverted,bist_fault_tb,BIST_FAIL reads 0x1a,tests/bist_coupling_fault.sv))

# The bench on revision 2.1's patched RTL
# The RTL comes from make rtl-2-1. The bench must fail on the two changes of release 3.0: the ID in the run of the
# BURST sweeps and in the access run, and a BURST in cycle F - 2 of a burst started by trig, both in the new sweep
# and in the trigger sweep kept from 2.1. It must also fail on the carrier that 2.1's running burst takes from the
# live register, as on 3.0's RTL.
RTL_2_1_OUT ?= build/rtl_2_1
BENCH_2_1_SRC := build/bench_2_1
BENCH_2_1_OUT := $(CI_OUT)/bench_2_1_negative
BENCH_2_1_SWEEP_RUN := test=trig_missed+burst_meet+ilock_race,seed=11
BENCH_2_1_ACCESS_RUN := test=spi,seed=1
BENCH_2_1_BURST_RUN := $(BENCH_BURST_RUN)
BENCH_2_1_LINES := \
  "$(BENCH_2_1_BURST_RUN)|CARRIER 0x300000 in T: ch_out has channels high in 16 cycles in 1 run(s), expected 24 cycles in one run" \
  "$(BENCH_2_1_SWEEP_RUN)|ID of release 3.0 reads 0x42480003, expected 0x42480004" \
  "$(BENCH_2_1_SWEEP_RUN)|trig start, BURST in F - 2: STATUS reads 0x00000000, expected 0x00000100" \
  "$(BENCH_2_1_SWEEP_RUN)|offset -1: STATUS reads 0x00000000, expected 0x00000100 (the edge started the burst, the BURST write in its cycle F - 2 is rejected)" \
  "$(BENCH_2_1_ACCESS_RUN)|ID reads 0x42480003, expected 0x42480004"

.PHONY: bench-2-1-negative

# Run the sign-off's bench on an older RTL and expect the lines of a list to fail
# Arguments: the RTL folder, the configuration, the folder of its design.json, the --out folder, the list of
# run|text lines, and the release named in the messages.
define bench_on_rtl
	@test -s $(1)/rtl/regs.v || { echo "$@: FAIL, no $(6) RTL in $(1)/rtl"; exit 1; }
	@mkdir -p $(3) $(CI_OUT)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", sys.argv[1] + "/rtl/", 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(3)/design.json
	@echo "$@: expecting the bench to fail on $(6)'s RTL in $(1)/rtl"
	@if signoff run $(2) -D src=$(3) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(4) > $(4).log 2>&1; then \
	  cat $(4).log; echo "$@: FAIL, the bench passed $(6)'s RTL"; exit 1; fi
	@grep -E "^ +fail run/" $(4).log | cut -c1-150
	@for line in $(5); do \
	  run=$${line%%|*}; text=$${line#*|}; \
	  grep -qF " fail run/$$run:" $(4).log || { echo "$@: FAIL, the run $$run is not listed as failed"; exit 1; }; \
	  grep -F "$$text" $(4)/bench/run.$$run.log | grep "^BENCH FAIL" \
	    || { echo "$@: FAIL, $$run did not fail with: $$text"; exit 1; }; \
	done
endef

bench-2-1-negative: rtl-2-1
	$(call bench_on_rtl,$(RTL_2_1_OUT),signoff/bhangradrum_bench_2_1.toml,$(BENCH_2_1_SRC),$(BENCH_2_1_OUT),$(BENCH_2_1_LINES),revision 2.1)
	@echo "bench-2-1-negative: PASS, the bench failed on the ID, on a BURST in F - 2 and on the carrier of a running burst"

# Releases' RTL as a change of rtl/
# Each patch carries the sum of each file of the result, so that the failing cases run in a clone without the tags.
# The recipes take the target's name from $@ (rtl-3-0-patch writes the patch that rtl-3-0 applies).

# Generate a patch from a tag
# Arguments: the tag, the patch, the output folder and the release as the patch names it.
define rtl_patch_from_tag
	@git cat-file -e $(1)^{commit} 2>/dev/null \
	  || { echo "check: FAIL $(@:-patch=-tag): the clone lacks $(1)"; exit 1; }
	@rm -rf $(3)/tag && mkdir -p $(3)/tag
	@git archive $(1) rtl | tar -x -C $(3)/tag
	@{ echo "# $(4)'s RTL as a change of rtl/"; \
	  echo "# Generated by make $@ from rtl/ of $(1) (commit $$(git rev-parse --short $(1)^{commit}))," \
	    "against rtl/ of commit $$(git rev-parse --short HEAD)."; \
	  echo "# make $(@:-patch=) checks each file that it writes against its sum."; \
	  (cd $(3)/tag/rtl && sha256sum *) | sed 's/^/# sha256 /'; } > $(2).new
	@for file in $$({ ls rtl; ls $(3)/tag/rtl; } | sort -u); do \
	  diff -u -N --label a/rtl/$$file --label b/rtl/$$file rtl/$$file $(3)/tag/rtl/$$file; \
	  test $$? -lt 2 || exit 1; \
	done >> $(2).new
	@mv $(2).new $(2)
	@echo "$@: wrote $(2), $$(grep -c '^+++ ' $(2)) files changed"
endef

# Write a release's RTL from its patch and check every file against its sum
# Arguments: the patch, the output folder and the release named in the messages.
define rtl_from_patch
	@rm -rf $(2)/rtl && mkdir -p $(2)
	@cp -r rtl $(2)/rtl
	@$(RTL_2_1_APPLY) -d $(2) < $(1) > $(2)/patch.log 2>&1 \
	  || { cat $(2)/patch.log; echo "check: FAIL $@: $(1) does not apply to rtl/"; exit 1; }
	@grep '^# sha256 ' $(1) | cut -d ' ' -f 3- > $(2)/sums.txt
	@test -s $(2)/sums.txt || { echo "check: FAIL $@: $(1) holds no sums"; exit 1; }
	@cd $(2)/rtl && sha256sum --quiet --strict -c ../sums.txt \
	  || { echo "check: FAIL $@: a file of $(2)/rtl differs from its sum"; exit 1; }
	@echo "check: PASS $@: $(2)/rtl holds $(3), $$(wc -l < $(2)/sums.txt) files equal to their sums"
endef

# Release 3.0's RTL
RTL_3_0_TAG ?= v3.0
RTL_3_0_PATCH ?= checks/rtl_3_0.patch
RTL_3_0_OUT ?= build/rtl_3_0

.PHONY: rtl-3-0-patch rtl-3-0 bench-3-0-negative

rtl-3-0-patch:
	$(call rtl_patch_from_tag,$(RTL_3_0_TAG),$(RTL_3_0_PATCH),$(RTL_3_0_OUT),Release 3.0)

rtl-3-0:
	$(call rtl_from_patch,$(RTL_3_0_PATCH),$(RTL_3_0_OUT),release 3.0)

# The bench on release 3.0's RTL
# The bench must fail on the carrier that a running burst took from the live register: a CARRIER of 0 written
# during a burst leaves it running, and a CARRIER written in the trig edge's cycle T changes its length.
BENCH_3_0_SRC := build/bench_3_0
BENCH_3_0_OUT := $(CI_OUT)/bench_3_0_negative
BENCH_3_0_BURST_RUN := $(BENCH_BURST_RUN)
BENCH_3_0_LINES := \
  "$(BENCH_3_0_BURST_RUN)|CARRIER 0 in mid-burst: stat_burst and every channel are low 24 cycles after the expected end" \
  "$(BENCH_3_0_BURST_RUN)|CARRIER 0x300000 in T: ch_out has channels high in 16 cycles in 1 run(s), expected 24 cycles in one run"

bench-3-0-negative: rtl-3-0
	$(call bench_on_rtl,$(RTL_3_0_OUT),signoff/bhangradrum_bench_3_0.toml,$(BENCH_3_0_SRC),$(BENCH_3_0_OUT),$(BENCH_3_0_LINES),release 3.0)
	@echo "bench-3-0-negative: PASS, the bench failed on the carrier of a running burst"

# Revision 3.2's RTL
RTL_3_2_TAG ?= v3.2
RTL_3_2_PATCH ?= checks/rtl_3_2.patch
RTL_3_2_OUT ?= build/rtl_3_2

.PHONY: rtl-3-2-patch rtl-3-2 bench-3-2-negative

rtl-3-2-patch:
	$(call rtl_patch_from_tag,$(RTL_3_2_TAG),$(RTL_3_2_PATCH),$(RTL_3_2_OUT),Revision 3.2)

rtl-3-2:
	$(call rtl_from_patch,$(RTL_3_2_PATCH),$(RTL_3_2_OUT),revision 3.2)

# The bench on revision 3.2's RTL
# The bench must fail on a swap pending at a burst's end when a trig edge taken in E + 1 starts the next burst:
# 3.2 runs that burst, and every later one started the same way, on the old registers with SWAP_PENDING set.
BENCH_3_2_SRC := build/bench_3_2
BENCH_3_2_OUT := $(CI_OUT)/bench_3_2_negative
BENCH_3_2_EDGE := swap, trig edge in E + 1
BENCH_3_2_TRAIN := swap, trig edge in E + 1 of each of 3 bursts
BENCH_3_2_PENDING := STATUS reads 0x00000022, expected 0x00000002 under mask 0xffffffff
BENCH_3_2_LINES := \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_PENDING): $(BENCH_3_2_EDGE): burst 2 runs with SWAP_PENDING clear" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_EDGE): burst 2 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_PENDING): $(BENCH_3_2_TRAIN): burst 2 runs with SWAP_PENDING clear" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_PENDING): $(BENCH_3_2_TRAIN): burst 3 runs with SWAP_PENDING clear" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_PENDING): $(BENCH_3_2_TRAIN): burst 4 runs with SWAP_PENDING clear" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_TRAIN): burst 2 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_TRAIN): burst 3 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)" \
  "$(BENCH_BURST_RUN)|$(BENCH_3_2_TRAIN): burst 4 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)"

bench-3-2-negative: rtl-3-2
	$(call bench_on_rtl,$(RTL_3_2_OUT),signoff/bhangradrum_bench_3_2.toml,$(BENCH_3_2_SRC),$(BENCH_3_2_OUT),$(BENCH_3_2_LINES),revision 3.2)
	@echo "bench-3-2-negative: PASS, the bench failed on a swap pending at a burst's end with the next trig edge in E + 1"
