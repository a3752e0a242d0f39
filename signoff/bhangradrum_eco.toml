# Bhangradrum-HFC revision 2.1 sign-off configuration
include = ["signoff/bhangradrum.limits.toml", "signoff/bhangradrum_chip.toml"]
name = "bhangradrum-eco"
design = "$src/design.json"

# Tool time-outs, for a flat chip of 64,000 cells and eight macros
patience = 3

# Build folders of 2.0 and of the change (make passes them)
[vars]
src = "build/eco/src"
base = "build/flow"
flow = "build/eco/flow"
synth = "build/eco/synth"
final = "6_final"

# The patched RTL's synthesis is the reference of the equivalence
[files]
synth = "$synth/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"
