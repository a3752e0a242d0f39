# Hand-off views
source [file join [file dirname [info script]] settings.tcl]
set step $::env(HANDOFF_STEP)
set final_db $out/6_final.odb
set views $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# Keep library copies and logs out of the build folder
# The final database may belong to a finished build, which this target must leave as it is.
set out $::env(HANDOFF_WORK)
file mkdir $out $views
read_db $final_db

# Typical views
# The flow times only slow and fast, while the sign-off and the hand-off also use the typical corner.
dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $platform/lib/${sram_name}_typ_1p20V_25C.lib]

# Load the views of one corner
# Each corner has a session of its own, because with several corners loaded the fast model takes the slow
# delays.
proc load_corner {corner} {
  global corner_libs
  set short [lindex [split $corner _] 0]
  set corner_libs [dict create $short [dict get $corner_libs $short]]
  read_libraries
  set_layer_models
}

switch $step {
  abstract {
    # Write the chip abstract and both netlists
    # Occupied layers are blocked whole, which keeps the abstract small.
    write_abstract_lef -bloat_occupied_layers $views/bhangradrum.lef
    write_verilog $views/bhangradrum.v
    write_verilog -include_pwr_gnd $views/bhangradrum_pg.v
  }
  extract {
    # Extract the routed wires
    # The kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast one times
    # 0.88, as the repair on the routed wires does. Each adjust_rc scales the extracted values afresh.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views/bhangradrum_typ_1p20V_25C.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views/bhangradrum_slow_1p08V_125C.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views/bhangradrum_fast_1p32V_m40C.spef
  }
  model {
    # Write the timing model of one corner in func mode
    set corner $::env(HANDOFF_CORNER)
    load_corner $corner
    set ::clock_tree_built 1
    # The model is read with the board's own drivers, so it is written without the SDC's driving cell, whose
    # delay write_timing_model would otherwise add to every arc from an input.
    set files {}
    foreach file [dict get $mode_sdc func] {
      set path [file join $flow_dir constraints $file]
      set channel [open $path]
      set text [read $channel]
      close $channel
      set kept [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left out of the timing model"]
      if {$kept ne $text} {
        set path [file join $out model_$corner\_$file]
        set channel [open $path w]
        puts -nonewline $channel $kept
        close $channel
        puts "handoff: $file read without its driving cell"
      }
      lappend files $path
    }
    read_constraints func $files
    read_spef $views/bhangradrum_$corner.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name bhangradrum_$corner -cell_name bhangradrum $views/bhangradrum_$corner.lib
  }
  sdc {
    # Write the constraints of one mode as the timer reads them
    set mode $::env(HANDOFF_MODE)
    load_corner slow_1p08V_125C
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc -no_timestamp $views/bhangradrum_$mode.sdc
  }
  default {
    error "handoff: unknown step $step"
  }
}
puts "handoff: $step done"
