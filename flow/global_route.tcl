# Global route
source [file join [file dirname [info script]] settings.tcl]
load_stage 4_5_hold.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
set reports $out/reports
file mkdir $reports

# Dissolve the placement fences
# Antenna diodes and later repair cells join no group, and the legalizer can't bring a cell out of the middle of
# a large fence within its range. The placement is finished, so the fences go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Derate the layers
# Metal2 and Metal3 carry the cell pins and their access, so most of their tracks are left to the detailed
# router, which then spends less time on crowded Metal2. With the read registers and input buffers at the macro
# pins, 0.5 on Metal3 and 0.15 above left 39 overflows at the ends of the upper channel's pin rows, mostly on
# Metal5 and Metal3, at 22% usage overall.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route
global_route -congestion_iterations 20 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on the routed estimate
# The placement estimate missed long detours and the weak fanout buffers on them (setup -1.38 ns here,
# -1.34 ns once extracted). Cells that move are routed again at once.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# Repair what the new routes broke
# Legalization and each incremental route move wires, and one stage ended with the bank read registers on
# 0.49 pF of estimated wire after its repair had reported none left. Up to three more rounds follow, until the
# estimate is clean.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  lassign [electrical_misses $reports/grt_electrical_$round.rpt] slews caps ports
  puts "grt: round $round, $slews slew and $caps capacitance pins over, $ports port misses left out"
  if {$slews == 0 && $caps == 0} {
    break
  }
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {1000 300}
  global_route -end_incremental
}

# Repair antennas
# The margin covers the detailed router's longer wires. A diode can't join a dont_touch net.
unset_dont_touch [get_nets {ch_out* stat_* spi_miso}]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Report timing on the routed estimate
estimate_parasitics -global_routing
set summary [open $reports/grt_summary.txt w]
puts $summary "setup WNS (slow) [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $summary "setup TNS (slow) [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $summary "hold WNS (fast) [sta::format_time [sta::worst_slack_cmd min] 3] ns"
lassign [electrical_misses $reports/grt_electrical.rpt] slews caps ports
puts $summary "slew misses $slews, capacitance misses $caps, port misses left out $ports"
close $summary
puts [exec cat $reports/grt_summary.txt]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $reports/grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $reports/grt_paths.txt

write_stage 5_1_grt.odb
