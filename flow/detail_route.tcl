# Detailed route
source [file join [file dirname [info script]] settings.tcl]
load_stage 5_1_grt.odb
set_thread_count $route_threads
set reports $out/reports
file mkdir $reports

# Fill the rows
# Decap cells stay out of the filler list, because as fillers they break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Route
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $reports/route_antenna.rpt

write_stage 5_2_route.odb
