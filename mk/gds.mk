# Layout stream
# The stage writes the DEF and the kit's seal ring beside the GDS, then merges the kit's layouts and adds
# metal, Activ and GatPoly fill in two worker processes.
GDS_THREADS ?= 2

.PHONY: flow-gds

flow-gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/6_gds.key: $(FLOW_OUT)/6_final.odb flow/gds.py FORCE
	$(call flow_key,$(FLOW_OUT)/6_final.odb flow/gds.py,GDS_THREADS=$(GDS_THREADS))
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_gds.key
	$(call flow_stage,gds,python3 flow/gds.py --odb $(FLOW_OUT)/6_final.odb --out $@ --threads $(GDS_THREADS))

# Compare two streams as layouts: make gds-compare GDS_A=one.gds GDS_B=other.gds
# Two streams of the same database differ in their bytes; this shows whether they hold the same layout.
.PHONY: gds-compare
gds-compare:
	@test -n "$(GDS_A)" -a -n "$(GDS_B)" || { echo "gds-compare: give GDS_A and GDS_B"; exit 1; }
	python3 checks/gds_compare.py $(GDS_A) $(GDS_B)

# Its cases: two copies of a small layout of its own are the same, and a copy without one path differs,
# with that path named
.PHONY: gds-compare-cases
gds-compare-cases:
	python3 checks/gds_compare.py --self-test $(CI_OUT)/gds_compare
