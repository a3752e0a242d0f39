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
inc = ["tests"]
plusargs = ["+test=zero_target"]

# Host write in the cycle of a swap
# The locked bench moves one write across the swap on a different channel each time, so it cannot see one channel
# take the write a cycle early. This bench finds the cycle on channel 0 and then writes every channel in that
# cycle and the one before it.
[[extra_bench]]
top = "swap_write_tb"
files = ["tests/swap_write_tb.sv"]
inc = ["tests"]
plusargs = ["+test=swap_write"]

# Frames at the reset release
# The core leaves reset on the second clk edge after rst_n rises. This bench starts write frames before that edge,
# which must be ignored, and one 100 ns after the pin, which must be taken.
[[extra_bench]]
top = "reset_release_tb"
files = ["tests/reset_release_tb.sv"]
inc = ["tests"]
plusargs = ["+test=reset_release"]

# Coupling fault in the macros under BIST
# The locked bench runs the BIST on fault-free macro models only, so a bank whose BIST write strobe is inverted
# still ends with BIST_FAIL clear. This bench binds a coupling fault into the kit's macro model, so that a BIST
# write to word 0x155 also lands in word 0x2AA, and expects BIST_FAIL to show exactly the faulty banks.
[[extra_bench]]
top = "bist_fault_tb"
files = ["tests/bist_coupling_fault.sv", "tests/bist_fault_tb.sv"]
inc = ["tests"]
plusargs = ["+test=bist_fault"]

# Power on the peak window
# Release 3.0 may draw at most 2% more than revision 2.1's 72.86 mW on the same window.
[[goal]]
figure = "power_mw"
max = 74.32
