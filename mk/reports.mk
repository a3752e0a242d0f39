# Grid and timing reports
# Both read one finished build: the final database in FLOW_OUT and the sign-off run whose parasitics
# CHECK_SPEF_DIR names, or else the one in SIGNOFF_OUT. They rewrite the generated files and pictures in doc/.
REPORT_SIGNOFF = $(if $(CHECK_SPEF_DIR),$(patsubst %/,%,$(dir $(patsubst %/,%,$(CHECK_SPEF_DIR)))),$(SIGNOFF_OUT))
REPORT_DB ?= $(FLOW_OUT)/6_final.odb
REPORT_OUT ?= $(FLOW_OUT)/checks/reports
REPORT_DOC ?= doc
REPORT_RUN ?= the build in $(FLOW_OUT) and the sign-off run in $(REPORT_SIGNOFF)
TIMING_LOGS ?= $(CHECK_OUT)

.PHONY: grid-report timing-report timing-report-negative timing-report-disagree-negative

# Analyze the grid at the sign-off's power and write its figures and pictures
grid-report:
	@test -f $(REPORT_SIGNOFF)/report.json \
	  || { echo "grid-report: FAIL, no sign-off report $(REPORT_SIGNOFF)/report.json"; exit 1; }
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory power-workload POWER_DB=$(REPORT_DB) POWER_CHECKS_OUT=$(REPORT_OUT)/grid \
	  POWER_SIGNOFF_REPORT=$(REPORT_SIGNOFF)/report.json \
	&& set -a && . $(REPORT_OUT)/grid/power/power.env && set +a \
	&& CHECK_DB=$(REPORT_DB) CHECK_THREADS=$(POWER_THREADS) CHECK_OUT=$(REPORT_OUT)/grid/analysis \
	  SIGNOFF_REPORT=$(REPORT_SIGNOFF)/report.json REPORT_DOC=$(REPORT_DOC) REPORT_RUN="$(REPORT_RUN)" \
	  python3 checks/grid_report.py grid \
	&& echo "grid-report: took $$((SECONDS - start)) s"

# Excerpt the sign-off's timing reports and the own timing checks' logs
timing-report:
	@start=$$SECONDS; \
	SIGNOFF_DIR=$(REPORT_SIGNOFF) TIMING_LOGS=$(TIMING_LOGS) REPORT_DOC=$(REPORT_DOC) REPORT_RUN="$(REPORT_RUN)" \
	  python3 checks/grid_report.py timing \
	&& echo "timing-report: took $$((SECONDS - start)) s"

# Show the timing report failing on a setup report without a path
# The sign-off folder is mirrored by links, with the slow corner's func setup report replaced by the bad one.
TIMING_NEGATIVE_OUT = $(REPORT_OUT)/timing_negative
# Run the timing report on the mirror and expect one failure
# The arguments are the target, the start of the failure line expected and the reason given when it passes.
define timing_negative
	@if SIGNOFF_DIR=$(TIMING_NEGATIVE_OUT) TIMING_LOGS=$(TIMING_LOGS) REPORT_DOC=$(TIMING_NEGATIVE_OUT)/doc \
	    REPORT_RUN=negative python3 checks/grid_report.py timing > $(TIMING_NEGATIVE_OUT).log 2>&1; then \
	  echo "$(1): FAIL, the report passed $(3)"; exit 1; fi
	@grep "^check: FAIL timing-report $(2)" $(TIMING_NEGATIVE_OUT).log \
	  || { echo "$(1): FAIL, not the failure expected, see $(TIMING_NEGATIVE_OUT).log"; exit 1; }
	@echo "$(1): PASS, the report failed as it should"
endef

timing-report-negative:
	@echo "timing-report-negative: expecting no path in a setup report"
	@rm -rf $(TIMING_NEGATIVE_OUT) && mkdir -p $(TIMING_NEGATIVE_OUT)
	@cp -rs $(abspath $(REPORT_SIGNOFF))/timing $(TIMING_NEGATIVE_OUT)/timing
	@ln -s $(abspath $(REPORT_SIGNOFF))/report.json $(TIMING_NEGATIVE_OUT)/report.json
	@for report in $(TIMING_NEGATIVE_OUT)/timing/func/slow*/setup.rpt; do \
	  rm $$report && cp tests/cases/grid_report_timing_no_path.rpt $$report; done
	$(call timing_negative,timing-report-negative,no path,a setup report without a path)

# Show the timing report failing when the sign-off's setup figure and the worst path disagree
# The mirror's report.json raises the slow shift output setup item by 1 ns, so it no longer matches the
# ilock_n to ch_out path of the report.
timing-report-disagree-negative:
	@echo "timing-report-disagree-negative: expecting the shift slow setup figure to disagree with its worst path"
	@rm -rf $(TIMING_NEGATIVE_OUT) && mkdir -p $(TIMING_NEGATIVE_OUT)
	@cp -rs $(abspath $(REPORT_SIGNOFF))/timing $(TIMING_NEGATIVE_OUT)/timing
	@python3 -c 'import json, re, sys; \
	  report = json.load(open(sys.argv[1])); \
	  item = [i for i in report["checks"]["slack"]["items"] if i["name"] == "output_setup/shift/slow_1p08V_125C"][0]; \
	  value = float(re.match(r"(-?[0-9.]+) ns", item["text"]).group(1)); \
	  item["text"] = re.sub(r"^-?[0-9.]+ ns", f"{value + 1.0:.4f} ns", item["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(REPORT_SIGNOFF)/report.json $(TIMING_NEGATIVE_OUT)/report.json
	$(call timing_negative,timing-report-disagree-negative,the worst setup path of shift slow,a figure that its path does not give)
