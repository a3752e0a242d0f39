# Parasitics for the final netlist simulations
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(FINAL_SIM_CORNER)
set spef $::env(FINAL_SIM_SPEF)
set_thread_count $::env(FINAL_SIM_THREADS)

# Keep library copies out of the build folder, which may belong to a finished build
set out [file dirname $spef]
read_db $::env(FINAL_SIM_DB)

# Extract the routed wires at one corner
# The kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast one times 0.88,
# as the hand-off views do.
set factors [dict create slow 1.12 fast 0.88]
if {![dict exists $factors $corner]} {
  puts "final-sim: FAIL unknown corner $corner"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor [dict get $factors $corner] -gndc_factor [dict get $factors $corner]
write_spef $spef
puts "final-sim: wrote $spef"
