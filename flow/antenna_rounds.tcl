# Margin on the cumulative antenna ratio
# The kit's stricter antenna reading counts a gate's own Metal1 pin into the cumulative ratio, and OpenROAD's
# check does not, so a net that OpenROAD reads just under the rule of 200 can break it in the stream. On 3.0's
# first build input A of fanout1975 read 199.34 here and 200.06 in the deck (Metal3 185.08 and Metal4 13.46 in
# both; the deck adds Metal1 0.72 and Metal2 0.81 where OpenROAD counts Metal2 0.81 only); the nets that the
# reading marked on 1.0's and 2.0's streams read 200.81, 200.36 and 199.93 in OpenROAD. repair_antennas applies
# its -ratio_margin to the partial ratios only, and the kit's rules for the metals are cumulative, so the routed
# stages check and repair against routing-layer rules lowered by antenna_car_margin percent. The technology's
# rules are restored before a stage goes on: the database keeps the kit's rule.
set ::antenna_car_margin 5
proc with_antenna_margin {script} {
  set rules {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      lappend rules $rule [$rule getCAR]
      $rule setCAR [expr {[$rule getCAR] * (1.0 - $::antenna_car_margin / 100.0)}]
    }
  }
  if {$rules eq ""} {
    error "antenna: the technology has no routing layer with an antenna rule"
  }
  set failed [catch {uplevel 1 $script} result options]
  foreach {rule car} $rules {
    $rule setCAR $car
  }
  return -options $options $result
}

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
    with_antenna_margin {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round > 1 ? 20 : 0}]
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/${prefix}_round${round}_drc.rpt -verbose 1
    set violations [with_antenna_margin {check_antennas -report_file $reports/${prefix}_round${round}.rpt}]
    puts "antenna: $violations nets in violation after round $round"
  }
  return $violations
}
