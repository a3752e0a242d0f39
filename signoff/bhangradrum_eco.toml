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

# Start of the change
# The clock tree keeps its cells, places and sinks, except that the flag's flip-flop, a spare that 2.0 left
# without a clock, becomes a sink of one leaf.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*_dfrbp_*"]
reason = "revision 2.1 rewires spare cells of the 2.0 routed database and changes only metal; the spare flip-flop that takes the TRIG_MISSED flag joins a leaf of the core clock tree as its one new sink"

# Bounds of the change, set from its plan before the first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 29 nets whose pins change, and 16 for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 45
