# Repair on the routed wires
source [file join [file dirname [info script]] settings.tcl]
load_stage 5_2_route.odb
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Rename nets that share an instance's name
source [file join $flow_dir rename_nets.tcl]

# Extract the routed wires in a session of its own
# Extraction drops the router's patches from the database, so it reads a copy that is then thrown away. The
# kit's rules are nominal, so both corners read the same parasitics and the repair keeps a margin.
set extract [open $out/5_4_eco_extract.tcl w]
puts $extract "read_db $out/5_2_route.odb"
puts $extract "source [file join $flow_dir rename_nets.tcl]"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules"
puts $extract "write_spef $out/5_4_eco_extracted.spef"
close $extract
exec openroad -no_init -exit $out/5_4_eco_extract.tcl > $out/5_4_eco_extract.log 2>@1
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out/5_4_eco_extracted.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set known [known_cells]

# Repair slew, capacitance and long clock wires, then hold
# Long wires of the clock tree's upper levels reach leaf flops directly where the legalizer moved a buffer away
# from its cluster, and the bus to the macros' data pins runs across the die.
remove_fillers
global_route -start_incremental
repair_clock_nets
repair_design
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 5

# Legalize the new and changed cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or changed"

# Drop the wires of every net that touches a new, changed or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] nets dropped"
global_route -end_incremental

# Route the changes
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $violations nets in antenna violation"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_stage 5_3_eco.odb
