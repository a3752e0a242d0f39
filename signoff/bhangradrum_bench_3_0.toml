# Failing case of the bench: the bench on release 3.0's RTL
include = ["signoff/bhangradrum.limits.toml", "signoff/bhangradrum_chip.toml"]
name = "bhangradrum-bench-3-0"
design = "$src/design.json"

# Tool time-outs, as for the chip
patience = 3

# Folder of the design description that names 3.0's RTL (make bench-3-0-negative writes it)
[vars]
src = "build/bench_3_0"
