# Final database
source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir routed_checks.tcl]
source [file join $flow_dir antenna_rounds.tcl]
load_stage 5_5_hold.odb
set reports $out/reports
file mkdir $reports

# Check the routed design
# The rows must be filled: a database without fillers leaves NWell notches between the cells.
if {[catch {check_fillers [ord::get_db_block]} fillers]} {
  error "finish: $fillers"
}
puts "finish: $fillers filler cells"
check_placement -verbose
global_connect
check_antennas -report_file $reports/final_antenna.rpt
set near [with_antenna_margin {check_antennas -report_file $reports/final_antenna_margin.rpt}]
puts "finish: $near nets within $::antenna_car_margin% of the cumulative antenna rule"

# Report timing on the routed wires
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set summary [open $reports/final_summary.txt w]
puts $summary "setup WNS (slow, placement estimate) [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $summary "hold WNS (fast, placement estimate) [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $summary
report_design_area

# Write the views
write_stage 6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
