# RTL equivalence of release 2.0 against 1.1

RTL_EQUIV_OUT ?= build/rtl_equiv
RTL_EQUIV_REVISION ?= rtl
RTL_EQUIV_TIMEOUT ?= 900
RTL_EQUIV = python3 checks/rtl_equiv.py --revision $(RTL_EQUIV_REVISION) --timeout $(RTL_EQUIV_TIMEOUT)

# Modules to prove, with the cycles of each proof from reset (4 where a module has no options) and its options
RTL_EQUIV_MODULES ?= channel_slice channel_unit element_unit focus_unit regs bhangradrum_core
RTL_EQUIV_channel_slice := --depth 8 --reset rst_n --reset clear_n
RTL_EQUIV_channel_unit := --depth 3
RTL_EQUIV_element_unit := --depth 4 --param LANES=$(LANES) --gated-clock unit_enable --free-clock free_clk
RTL_EQUIV_focus_unit := --depth 4 --param LANES=$(LANES) --gated-clock unit_enable --free-clock free_clk
RTL_EQUIV_regs := --depth 8
RTL_EQUIV_bhangradrum_core := --depth 4 --param LANES=$(LANES) --reset rst_n --reset ilock_n \
  --blackbox spi_slave --blackbox sequencer --blackbox bank --blackbox lane --blackbox clock_mux \
  --blackbox lane_combine --blackbox cordic_pipeline --blackbox cordic_iterative --blackbox sine_table

# Reference copies of 1.1
# The copies are generated from the named commit, whose RTL has the function of revision 1.1.
RTL_EQUIV_REFERENCE := checks/equiv_reference
RTL_EQUIV_REFERENCE_COMMIT := 7496ab0
RTL_EQUIV_REFERENCE_FILES := sync.v reset_sync.v clock_gate.v clock_mux.v sram_1024x64.v sine_table.v \
  cordic_iterative.v cordic_pipeline.v focus_unit.v element_unit.v lane.v lane_combine.v bank.v sequencer.v \
  spi_slave.v regs.v channel_slice.v channel_unit.v bhangradrum_core.v

# Mutation of the negative case: the carrier register's gate opens on every write
# The mutant is proved once as the list proves regs and once with no cycle after reset, which leaves it to the
# proof of every cycle.
RTL_EQUIV_MUTANT_FILE := regs.v
RTL_EQUIV_MUTANT_FROM := wire carrier_load = !rst_n || (write_strobe && select_carrier);
RTL_EQUIV_MUTANT_TO := wire carrier_load = !rst_n || write_strobe;
RTL_EQUIV_MUTANT_REGISTER := register carrier_q

.PHONY: rtl-equiv rtl-equiv-negative rtl-equiv-reference rtl-equiv-reference-check \
  rtl-equiv-reference-negative $(addprefix rtl-equiv-,$(RTL_EQUIV_MODULES))

# Prove every module, then count the verdicts
# Each module's target keeps its verdict line, so that make -j runs every module and the summary still fails
# on a missing line. The reference copies are compared with their commit where the clone holds it.
rtl-equiv: $(addprefix rtl-equiv-,$(RTL_EQUIV_MODULES))
	@checks="$(RTL_EQUIV_MODULES)"; \
	if git cat-file -e $(RTL_EQUIV_REFERENCE_COMMIT)^{commit} 2>/dev/null; then \
	  $(MAKE) --no-print-directory rtl-equiv-reference-check > $(RTL_EQUIV_OUT)/reference.verdict 2>&1; \
	  checks="reference $$checks"; \
	else \
	  echo "rtl-equiv: note: the clone lacks commit $(RTL_EQUIV_REFERENCE_COMMIT), so the reference copies are not compared"; \
	fi; \
	failed=0; count=0; for module in $$checks; do \
	  line=$$(grep -h "^check: " $(RTL_EQUIV_OUT)/$$module.verdict 2>/dev/null | tail -1); \
	  echo "$${line:-check: FAIL $$module: no verdict}"; \
	  count=$$((count + 1)); \
	  case "$$line" in "check: PASS "*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "rtl-equiv: $$failed of $$count checks failed"; \
	test $$failed -eq 0

$(addprefix rtl-equiv-,$(RTL_EQUIV_MODULES)): rtl-equiv-%:
	@mkdir -p $(RTL_EQUIV_OUT)
	@echo "rtl-equiv: $* started"
	@$(RTL_EQUIV) --module $* $(RTL_EQUIV_$*) --out $(RTL_EQUIV_OUT)/$* 2>&1 | tee $(RTL_EQUIV_OUT)/$*.verdict; true

# Show the check failing on a mutated copy, found from reset and again by the proof of every cycle
rtl-equiv-negative: rtl-equiv-reference-negative
	@echo "rtl-equiv-negative: expecting $(RTL_EQUIV_MUTANT_REGISTER) to differ with '$(RTL_EQUIV_MUTANT_TO)'"
	@mkdir -p $(RTL_EQUIV_OUT)/negative
	@for depth in "$(RTL_EQUIV_regs)" "--depth 0"; do \
	  name=regs_$${depth//[- ]/}; log=$(RTL_EQUIV_OUT)/negative/$$name.log; \
	  if $(RTL_EQUIV) --module regs $$depth --out $(RTL_EQUIV_OUT)/negative/$$name \
	      --mutate-file $(RTL_EQUIV_MUTANT_FILE) --mutate-from '$(RTL_EQUIV_MUTANT_FROM)' \
	      --mutate-to '$(RTL_EQUIV_MUTANT_TO)' > $$log 2>&1; then \
	    echo "rtl-equiv-negative: FAIL, the mutated register file passed with $$depth"; exit 1; fi; \
	  grep "^check: " $$log; \
	  grep -q "^check: FAIL regs: .*$(RTL_EQUIV_MUTANT_REGISTER)[, ].* in cycle" $$log \
	    || { echo "rtl-equiv-negative: FAIL, $(RTL_EQUIV_MUTANT_REGISTER) not named with $$depth"; \
	         exit 1; }; \
	done
	@log=$(RTL_EQUIV_OUT)/negative/latch.log; \
	if $(RTL_EQUIV) --module regs $(RTL_EQUIV_regs) --cells tests/cases/rtl_equiv_cells_no_latch.v \
	    --out $(RTL_EQUIV_OUT)/negative/latch > $$log 2>&1; then \
	  echo "rtl-equiv-negative: FAIL, the register file passed with a clock gate that has no latch"; exit 1; fi; \
	grep "^check: " $$log; \
	grep -q "^check: FAIL regs: .*register .* in cycle" $$log \
	  || { echo "rtl-equiv-negative: FAIL, no register named with a clock gate that has no latch"; exit 1; }
	@echo "rtl-equiv-negative: PASS, every mutated case failed as it should"

# Write the reference copies from the commit
rtl-equiv-reference:
	@git cat-file -e $(RTL_EQUIV_REFERENCE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "check: FAIL rtl-equiv-reference: the clone lacks commit $(RTL_EQUIV_REFERENCE_COMMIT)"; exit 1; }
	@mkdir -p $(RTL_EQUIV_REFERENCE)
	@for file in $(RTL_EQUIV_REFERENCE_FILES); do \
	  { echo "// Generated by make rtl-equiv-reference from rtl/$$file at commit $(RTL_EQUIV_REFERENCE_COMMIT)"; \
	    git show $(RTL_EQUIV_REFERENCE_COMMIT):rtl/$$file; } > $(RTL_EQUIV_REFERENCE)/$$file || exit 1; \
	done
	@echo "rtl-equiv-reference: wrote $(words $(RTL_EQUIV_REFERENCE_FILES)) files from $(RTL_EQUIV_REFERENCE_COMMIT)"

# Compare the committed copies with the commit
rtl-equiv-reference-check:
	@$(MAKE) --no-print-directory rtl-equiv-reference RTL_EQUIV_REFERENCE=$(RTL_EQUIV_OUT)/reference
	@if diff -r -q $(RTL_EQUIV_OUT)/reference $(RTL_EQUIV_REFERENCE); then \
	  echo "check: PASS rtl-equiv-reference: $(RTL_EQUIV_REFERENCE) equals rtl/ at $(RTL_EQUIV_REFERENCE_COMMIT)"; \
	else \
	  echo "check: FAIL rtl-equiv-reference: $(RTL_EQUIV_REFERENCE) differs from rtl/ at $(RTL_EQUIV_REFERENCE_COMMIT)"; \
	  exit 1; fi

# Show the comparison failing on a copy with one line changed
rtl-equiv-reference-negative:
	@mkdir -p $(RTL_EQUIV_OUT)
	@rm -rf $(RTL_EQUIV_OUT)/reference_changed
	@cp -r $(RTL_EQUIV_REFERENCE) $(RTL_EQUIV_OUT)/reference_changed
	@sed -i 's/ID_VALUE = 32.h42480002/ID_VALUE = 32'"'"'h42480001/' $(RTL_EQUIV_OUT)/reference_changed/regs.v
	@if $(MAKE) --no-print-directory rtl-equiv-reference-check \
	    RTL_EQUIV_REFERENCE=$(RTL_EQUIV_OUT)/reference_changed > $(RTL_EQUIV_OUT)/reference_changed.log 2>&1; then \
	  echo "rtl-equiv-reference-negative: FAIL, a changed copy was taken for the commit"; exit 1; fi
	@grep "^check: " $(RTL_EQUIV_OUT)/reference_changed.log
	@grep -q "^Files .*reference_changed/regs.v differ" $(RTL_EQUIV_OUT)/reference_changed.log \
	  || { echo "rtl-equiv-reference-negative: FAIL, regs.v not named"; exit 1; }
	@echo "rtl-equiv-reference-negative: PASS, the changed copy of regs.v was found"
