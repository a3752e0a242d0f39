# Repair antennas on the routed wires in rounds
# The detailed router's wires differ from the global routes that the first repair costed. Each round takes the
# fill out, adds diodes where a violation is left, fills the rows again and routes the changes. From the
# second round on, a net that is still left gets diodes for a 20% lower ratio: one net of the first routed
# build kept a ratio of 292.6 through the second and third rounds of one diode each. The repairs hold the
# channel and status nets as dont_touch, which the database keeps, and a diode can't join such a net, so they
# are freed here; a caller that holds them sets them again. Returns the nets left in violation.
proc repair_antenna_rounds {reports prefix violations} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  unset_dont_touch [get_nets {ch_out* stat_* spi_miso}]
  for {set round 1} {$violations > 0 && $round <= 5} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round > 1 ? 20 : 0}]
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/${prefix}_round${round}_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/${prefix}_round${round}.rpt]
    puts "antenna: $violations nets in violation after round $round"
  }
  return $violations
}
