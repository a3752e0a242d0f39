# Bhangradrum-HFC sign-off configuration
include = ["signoff/bhangradrum.limits.toml", "signoff/bhangradrum_chip.toml"]
design = "design.json"

# Tool time-outs, for a flat chip of 64,000 cells and eight macros
patience = 3

# Build folder of the flow (make passes FLOW_OUT)
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Zero target weights
# The locked bench never gives a selected focus a zero target while the other foci keep theirs, so no run sees the
# normalization write a zero weight. This bench does, for every focus.
[[extra_bench]]
top = "zero_target_tb"
files = ["tests/zero_target_tb.sv"]
plusargs = ["+test=zero_target"]

# Power on the peak window
# Release 2.0 must draw at least 15% less than revision 1.1's 107.61 mW on the same window.
[[goal]]
figure = "power_mw"
max = 91.47
