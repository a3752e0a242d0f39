# Antenna repair on the routed wires
# It runs before the repairs on the extracted wires, so that their last extraction sees the diodes and the
# reroutes. In the reverse order, on one build, the diodes and reroutes took setup at the slow corner from
# +0.068 ns on the repairs' last extraction to -0.045 ns at sign-off, and a bank read register from under its
# capacitance limit to 9% over it.
source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir antenna_rounds.tcl]
load_stage 5_2_route.odb
set_thread_count $route_threads
set reports $out/reports
file mkdir $reports

set violations [with_antenna_margin {check_antennas -report_file $reports/antenna_round0.rpt}]
puts "antenna: $violations nets in violation after detailed routing"
set violations [repair_antenna_rounds $reports antenna $violations]
if {$violations > 0} {
  puts "antenna: $violations nets left in violation after five rounds"
}

write_stage 5_3_antenna.odb
