# Global placement
source [file join [file dirname [info script]] settings.tcl]
load_stage 2_4_spares.odb
read_constraints
set_dont_use $dont_use

# Leave the pad-to-port nets alone
# The 10 pF board load lies beyond the output pads' own limits, and nothing placed in the core can help it.
set_dont_touch [get_nets {ch_out* stat_* spi_miso}]

# Place by wire length
# Timing-driven placement stops this design with RSZ-2008 (wire step options empty) while it rebuffers
# the high-fanout select nets, so timing is repaired after global placement instead.
global_placement -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage 3_1_global.odb
