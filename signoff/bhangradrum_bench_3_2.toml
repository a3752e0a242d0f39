# Failing case of the bench: the bench on revision 3.2's RTL
include = ["signoff/bhangradrum.limits.toml", "signoff/bhangradrum_chip.toml"]
name = "bhangradrum-bench-3-2"
design = "$src/design.json"

# Tool time-outs, as for the chip
patience = 3

# Folder of the design description that names 3.2's RTL (make bench-3-2-negative writes it)
[vars]
src = "build/bench_3_2"
