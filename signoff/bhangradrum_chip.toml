# Bhangradrum-HFC modes, corners, ports, crossings and supply feeds

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/mission.sdc", "flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/mission.sdc", "flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Pad and macro views at each corner
# The kit's fast SRAM view is characterised at -55 C, not -40 C; it is the nearest view to this corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib"]

# Board drivers of the clock and reset pins
[[timing.port]]
name = "clk"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sck"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

# Pins whose own limits no cell meets
[[timing.macro_pin]]
name = ["g_ch_pad*.u_pad/pad", "u_pad_stat_*/pad", "u_pad_spi_miso/pad"]
reason = "the 10 pF board load lies beyond the output pads' max_capacitance (0.7 to 2.6 pF), while their tables reach it"

[[timing.macro_pin]]
name = ["u_core.g_bank*.u_bank.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM views state a max_capacitance of 6.4e-14 in pF, which is 64 fF written in farads; the flow holds these pins to 0.064 pF, the range of their tables"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["trig"]
modes = ["func", "bist"]
reason = "burst trigger from an outside pin, taken in by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ilock_n"]
to = ["u_core.u_ilock_sync.*"]
modes = ["func", "bist"]
reason = "interlock state for the sequencer, from an outside pin through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ilock_n"]
modes = ["func", "bist"]
reason = "the interlock clears at once the channel slices' output registers, the channel unit's side run enables and the sequencer's burst_active, burst_start and burst_remaining, and is released through a reset synchronizer. Registers of the core reset see that state each through one register and never decide from it together. These are burst_hold for the swap, fault_latched, the BURST and FAULT_CLEAR command registers, whose REJECT follows from them a cycle later, trig_missed_q and the STATUS read capture. burst_carrier and the carrier accumulator also see it, and the next burst start loads them again"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ilock_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset and the channel clear come straight from their pads through a test_mode mux, so the tester controls them"

[[crossing]]
scheme = "other"
from = ["u_core.u_rst_sync.stage2_reg"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the core reset clears the SPI domain at once, and its release finds the frame logic still held clear by the armed flag, which only spi_cs_n high can set, so no spi_sck edge can change a register that it releases"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle"]
modes = ["func", "bist"]
reason = "SPI request toggle into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_addr", "u_core.u_spi.request_wdata"]
gated_by = ["u_core.u_spi.u_request_sync.*"]
modes = ["func", "bist"]
reason = "request fields held in the SPI clock until the core has seen the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.reply_toggle"]
modes = ["func", "bist"]
reason = "read reply toggle into the SPI clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.reply_data"]
gated_by = ["u_core.u_spi.u_reply_sync.*"]
modes = ["func", "bist"]
reason = "read data held in the core clock until the SPI side has seen the reply toggle"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops before the power grid and stitched into four chains after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes between clock branches, transparent while the clock is low"

# Supply feeds
# Each rail is fed only at its four core supply pads: VDD on each pad's TopMetal2 pin where the grid stage joins
# it, VSS where its stub meets the pad's TopMetal1 pin. The points are printed from the grid database by
# flow/power_sources.tcl (make power-sources), and make check-power-sources compares them with this table.
# The core supply pins that every I/O pad carries along the pad ring are not fed.
[power]
sources.VDD = [["TopMetal2", 289.00, 1588.00], ["TopMetal2", 1636.75, 2948.00], ["TopMetal2", 2948.00, 1642.75],
  ["TopMetal2", 1597.75, 289.00]]
sources.VSS = [["TopMetal2", 319.00, 1672.00], ["TopMetal1", 1712.00, 2918.00], ["TopMetal2", 2918.00, 1715.00],
  ["TopMetal1", 1697.00, 319.00]]

# Decks
# The kit's extra rules (sg13g2_maximal.drc) run on the whole die too. Only they hold the slit rules of the metals
# (Slt), and they take over an hour on the 3.25 mm die.
[decks]
extra_rules = true
