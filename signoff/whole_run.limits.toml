# Bhangradrum-HFC limits for power over the whole workload run
# The specification's corners, macro and clocks, without its peak window. Only the whole-run power
# configuration reads this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[power]
mode = "func"
corner = "typ_1p20V_25C"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]
