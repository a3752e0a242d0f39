# Timing repair after the clock tree
# Each mode is repaired in a session of its own, since constraints can't be unloaded. The functional and BIST
# modes share the 10 ns paths. Shift mode times the scan paths, whose hold only it sees, and buffers the scan
# enable, which the other modes hold constant.
source [file join [file dirname [info script]] settings.tcl]
set step $::env(REPAIR_STEP)
set stages [dict create func {4_1_tree.odb 4_2_func.odb} bist {4_2_func.odb 4_3_bist.odb} \
  shift {4_3_bist.odb 4_4_shift.odb} final {4_4_shift.odb 4_cts.odb} hold {4_cts.odb 4_5_hold.odb}]
set modes [dict create func func bist bist shift shift final func hold shift]
lassign [dict get $stages $step] from to
load_stage $from
set ::clock_tree_built 1
read_constraints [dict get $modes $step]
set_dont_use $dont_use
set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
set block [ord::get_db_block]
set known [known_cells]
estimate_parasitics -placement

# Repair the mode
switch $step {
  func - bist {
    repair_design
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    remove_buffer_chains
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -max_buffer_percent 5
  }
  shift {
    repair_design
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -max_buffer_percent 5
  }
  final {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    remove_buffer_chains
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -max_buffer_percent 5
  }
  hold {
    # Repair the scan paths again
    # The last setup repair resizes cells on the scan inputs' paths, which left them up to 1.7 ns short of hold.
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -max_buffer_percent 20
  }
}
adopt_new_cells $known
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
global_connect

# Report paths by class
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macro_reads -from [get_cells {u_core.g_bank*.u_bank.u_sram.u_macro}]
group_path -name macro_writes -to [get_cells {u_core.g_bank*.u_bank.u_sram.u_macro}]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $reports/cts_${step}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $reports/cts_${step}_paths.txt
set summary [open $reports/cts_${step}_summary.txt w]
puts $summary "setup WNS (slow) [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $summary "setup TNS (slow) [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $summary "hold WNS (fast) [sta::format_time [sta::worst_slack_cmd min] 3] ns"
puts $summary "hold TNS (fast) [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
close $summary
puts [exec cat $reports/cts_${step}_summary.txt]
report_design_area

write_stage $to
