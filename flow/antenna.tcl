# Antenna repair on the routed wires
source [file join [file dirname [info script]] settings.tcl]
load_stage 5_3_hold.odb
set_thread_count $route_threads
set reports $out/reports
file mkdir $reports

# Repair in rounds
# The detailed router's wires differ from the global routes that the first repair costed. Each round takes the
# fill out, adds diodes where a violation is left, fills the rows again and routes the changes.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Free the port nets for diodes
# The repairs hold the channel and status nets as dont_touch, which the database keeps, and a diode can't
# join such a net.
unset_dont_touch [get_nets {ch_out* stat_* spi_miso}]
set violations [check_antennas -report_file $reports/antenna_round0.rpt]
puts "antenna: $violations nets in violation after detailed routing"
# From the second round on, a net that is still left gets diodes for a 20% lower ratio. One net of the first
# routed build kept a ratio of 292.6 through the second and third rounds of one diode each.
for {set round 1} {$violations > 0 && $round <= 5} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round > 1 ? 20 : 0}]
  filler_placement $fillers
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/antenna_round${round}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $reports/antenna_round${round}.rpt]
  puts "antenna: $violations nets in violation after round $round"
}

write_stage 5_4_antenna.odb
