# Bhangradrum-HFC power over the whole workload run
# The specification's limits count power on the peak window. This configuration counts the same workload from
# its start to its end, as the sign-offs of 1.0 and 1.1 did, so that the two releases can be compared on both
# bases. Run only its parasitics and power checks; it signs nothing off.
include = ["signoff/whole_run.limits.toml", "signoff/bhangradrum_chip.toml"]
name = "bhangradrum-whole-run"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

