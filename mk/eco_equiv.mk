# Test-mode equivalence of the change

# The reference is the 1.0 final netlist and the revision is the change's netlist, routed or not.
ECO_EQUIV_REFERENCE ?= $(FLOW_OUT)/6_final.v
ECO_EQUIV_REVISION ?= $(ECO_OUT)/6_final.v
ECO_EQUIV_OUT ?= build/eco/equiv
ECO_EQUIV = python3 checks/eco_equiv.py --reference $(ECO_EQUIV_REFERENCE) --revision $(ECO_EQUIV_REVISION)
ECO_EQUIV_MUTATED := u_core.u_regs.rdata_q[2]_reg
ECO_EQUIV_INTERLOCK_MISS := ch_out\[0\] ch_out\[7\] ch_out\[26\] ch_out\[45\]

.PHONY: eco-equiv eco-equiv-negative

# Prove the interlock on the revision, and the rest of test mode unchanged from 1.0
eco-equiv:
	$(ECO_EQUIV) --out $(ECO_EQUIV_OUT)

# Show both proofs failing, the interlock on 1.0 and the comparison with one more flip-flop's D inverted
eco-equiv-negative:
	@echo "eco-equiv-negative: expecting the four scan-output pads high on 1.0 and $(ECO_EQUIV_MUTATED) changed"
	@mkdir -p $(ECO_EQUIV_OUT)/negative
	@if $(ECO_EQUIV) --proofs interlock --interlock-netlist reference --out $(ECO_EQUIV_OUT)/negative \
	    > $(ECO_EQUIV_OUT)/negative/interlock.log 2>&1; then \
	  echo "eco-equiv-negative: FAIL, the interlock proof passed on 1.0"; exit 1; fi
	@grep "^check" $(ECO_EQUIV_OUT)/negative/interlock.log
	@grep -q "^check: FAIL interlock: 4 of 64 channel pads of 1.0 can be 1 with ilock_n 0: $(ECO_EQUIV_INTERLOCK_MISS)$$" \
	    $(ECO_EQUIV_OUT)/negative/interlock.log \
	  || { echo "eco-equiv-negative: FAIL, not exactly the four scan-output pads failed"; exit 1; }
	@if $(ECO_EQUIV) --proofs unchanged --mutate '$(ECO_EQUIV_MUTATED)' --out $(ECO_EQUIV_OUT)/negative \
	    > $(ECO_EQUIV_OUT)/negative/unchanged.log 2>&1; then \
	  echo "eco-equiv-negative: FAIL, the comparison passed a changed flip-flop"; exit 1; fi
	@grep "^check" $(ECO_EQUIV_OUT)/negative/unchanged.log
	@grep -qF "check: FAIL unchanged: 1 of " $(ECO_EQUIV_OUT)/negative/unchanged.log \
	  && grep -qF ": $(ECO_EQUIV_MUTATED) next state" $(ECO_EQUIV_OUT)/negative/unchanged.log \
	  || { echo "eco-equiv-negative: FAIL, not exactly $(ECO_EQUIV_MUTATED) failed"; exit 1; }
	@echo "eco-equiv-negative: PASS, both proofs failed as they should"
