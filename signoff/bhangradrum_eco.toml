# Bhangradrum-HFC revision 1.1 sign-off configuration
include = ["signoff/bhangradrum.limits.toml", "signoff/bhangradrum_chip.toml"]
name = "bhangradrum-eco"
design = "build/eco/src/design.json"

# Tool time-outs, for a flat chip of 64,000 cells and eight macros
patience = 3

# Build folders of 1.0 and of the change (make passes both)
[vars]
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
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision 1.1 adds cells in filler sites of the 1.0 routed database and moves no 1.0 cell"

# Bounds of the change, set from its plan before the first run
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
