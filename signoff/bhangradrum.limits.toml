kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
# 2% per rail at 1.25 times peak power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
# The grid basis is the peak workload: the solve of three iterations with all lanes busy and every channel
# bursting, the window that the workload run marks with its FIGURE lines peak_start_ns and peak_end_ns
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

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

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "trig"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "ilock_n"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

# 12 ns from clock pad to output pad at a 10 ns period
[[timing.port]]
name = "ch_out*"
modes = ["func", "bist"]
output_ns = [-2.0, -2.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "stat_*"
modes = ["func", "bist"]
output_ns = [-2.0, -2.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"
load_ff = 10000

# 2,400 cycles / LANES, at LANES = 1
[[goal]]
figure = "bench_iteration_cycles"
max = 2400

# Outline at RTL freeze: 53% utilization of the core less the keep-out on the final database
# (about 2,490 um core, 3,251 um die)
[[goal]]
figure = "die_area_um2"
max = 10570000
