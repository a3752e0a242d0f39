# Stricter antenna reading of a stream
# The kit's antenna deck lets any diode on a net protect its gates, even one that only a higher metal joins.
# This copy of it counts only nets without a diode of more than 0.16 um2, as the sign-off's notes on the kit
# give it, and fails on any marker. The deck is written to the run folder from the kit's own at run time.
ANTENNA_GDS ?= $(FLOW_OUT)/6_final.gds
ANTENNA_OUT ?= $(FLOW_OUT)/checks/antenna_strict
ANTENNA_THREADS ?= 2
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-negative

antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: no stream $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_OUT)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@grep -q 'area(d) > 0.16 ? 0 : area' $(ANTENNA_OUT)/strict.drc \
	  || { echo "antenna-strict: the kit's deck no longer takes the edit"; exit 1; }
	@echo "antenna-strict: reading $(ANTENNA_GDS), log $(ANTENNA_OUT)/antenna.log"
	@start=$$SECONDS; klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=bhangradrum \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/antenna.log; echo "antenna-strict: FAIL, the deck stopped"; exit 1; }; \
	  echo "antenna-strict: the deck took $$((SECONDS - start)) s"
	python3 checks/antenna_strict.py $(ANTENNA_OUT)/antenna.lyrdb

# Show the marker count failing on the report of a stream with 18 markers on two nets
antenna-strict-negative:
	@echo "antenna-strict-negative: expecting 18 markers"
	@if python3 checks/antenna_strict.py tests/cases/antenna_strict_markers.lyrdb > $(CI_OUT)/antenna_strict_negative.log 2>&1; then \
	  cat $(CI_OUT)/antenna_strict_negative.log; echo "antenna-strict-negative: FAIL, the check passed 18 markers"; exit 1; fi
	@grep "^check: FAIL antenna-strict: 18 markers$$" $(CI_OUT)/antenna_strict_negative.log \
	  || { echo "antenna-strict-negative: FAIL, not the failure expected"; exit 1; }
	@echo "antenna-strict-negative: PASS, the check failed as it should"
