# Core reset against the macro ports
set script [file normalize [info script]]
source [file join [file dirname $script] layout_common.tcl]
set name reset-race

# Set the least margin between the decision of macro_run and the first change at a macro port register
# A bad input can set another figure.
set margin_limit [expr {[info exists ::env(RESET_RACE_MARGIN_NS)] ? $::env(RESET_RACE_MARGIN_NS) : 0.0}]

# Run every mode and corner in a session of its own, the modes of a corner side by side
if {![info exists ::env(CHECK_CORNER)]} {
  guard $name {
    set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow typ fast}}]
    set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func bist}}]
    set check_out $out
    set worst ""
    set estimates {}
    set failures {}
    foreach corner $corners {
      puts "$name: corner $corner, modes $modes"
      set sessions {}
      foreach mode $modes {
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_MODE) $mode
        set ::env(CHECK_OUT) [file join $check_out reset_race_${mode}_$corner]
        set log [file join $check_out reset_race_${mode}_$corner.log]
        lappend sessions $mode $log [open [list | sh -c "exec openroad -no_init -exit $script > $log 2>&1"]]
      }
      set ::env(CHECK_OUT) $check_out
      unset ::env(CHECK_CORNER) ::env(CHECK_MODE)

      # Collect each session's result line
      foreach {mode log channel} $sessions {
        if {[catch {close $channel} message]} {
          puts "$name: the $mode session at $corner ended with an error: [lindex [split $message \n] 0]"
        }
        set result ""
        set file [open $log]
        foreach line [split [read $file] \n] {
          if {[regexp "^($name|check):|ERROR|^Error" $line]} {
            puts "  $line"
          }
          regexp "^$name: result (.*)$" $line -> result
        }
        close $file
        if {$result eq ""} {
          finish 0 $name "no result from the $mode session at the $corner corner, see $log"
        }
        if {[dict get $result parasitics] ne "spef"} {
          lappend estimates "$mode $corner"
        }
        set margin [dict get $result margin]
        if {$margin < $margin_limit} {
          lappend failures "$mode $corner [format %.3f $margin] ns at [dict get $result end]"
        }
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $mode $corner [dict get $result end]]
        }
      }
    }
    lassign $worst margin mode corner end
    set text [format "worst margin %.3f ns at %s, %s %s, against %.3f ns" $margin $end $mode $corner $margin_limit]
    if {[llength $estimates]} {
      append text ", estimate with placement parasitics at [join $estimates {, }]"
    }
    if {[llength $failures]} {
      append text ", short at [join $failures {; }]"
    }
    finish [expr {![llength $failures]}] $name $text
  }
}

# Time one mode at one corner
# A fall of rst_n clears the reset synchronizer at once. macro_run samples the synchronizer's output, and the
# reset tree clears registers whose outputs feed the data inputs of the macro port registers. When macro_run still
# samples 1 at an edge, every macro port register must load its old value at that edge. The late side is the
# latest arrival at macro_run's data input past its clock, plus setup. The early side is the earliest arrival at a
# macro port register's data input past its clock, less hold. The margin is the early side less the late side.
guard $name {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  sta::set_preset_clr_arcs_enabled 1
  load_corner $name $corner $mode
  set reset [get_ports -quiet rst_n]
  if {[llength $reset] != 1} {
    finish 0 $name "no rst_n port"
  }

  # Find macro_run
  set decision ""
  foreach cell [get_cells -quiet u_core.u_seq.macro_run*] {
    if {[llength [get_pins -quiet [get_full_name $cell]/D]] && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend decision $cell
    }
  }
  if {[llength $decision] != 1} {
    finish 0 $name "expected one macro_run register, found [llength $decision]"
  }
  set decision_name [get_full_name $decision]
  puts "$name: $mode $corner, macro_run is $decision_name ([get_property $decision ref_name])"

  # Collect the macros' input pins, clocks aside
  set macros [get_cells -quiet u_core.g_bank*.u_bank.u_sram.u_macro]
  if {[llength $macros] != 8} {
    finish 0 $name "expected 8 macros, found [llength $macros]"
  }
  set macro_inputs {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![regexp {/A(_BIST)?_CLK$} [get_full_name $pin]]} {
      lappend macro_inputs $pin
    }
  }

  # Trace back through combinational cells to the registers that drive the macro pins
  # The trace follows nets and cells, not timing arcs, so the case analysis of a mode hides no register.
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set port_registers [dict create]
  set seen [dict create]
  set pending $macro_inputs
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} {
        continue
      }
      dict set seen $cell_name 1
      if {[dict exists $registers $cell_name]} {
        dict set port_registers $cell_name 1
      } else {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  if {![dict exists $port_registers $decision_name]} {
    finish 0 $name "macro_run drives no macro pin through combinational cells"
  }
  dict unset port_registers $decision_name
  if {[dict size $port_registers] == 0} {
    finish 0 $name "no register drives a macro pin through combinational cells"
  }
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ends $pin
    }
  }
  puts "$name: $mode $corner, [dict size $port_registers] macro port registers besides macro_run,\
    [llength $ends] data inputs"

  # Launch the fall of rst_n at the core clock edge, with no exception
  # The mission constraints bound rst_n with a maximum delay and drop its hold paths, which would hide the early
  # arrivals. This session alone removes both, so that the arrivals and the clock of each register come from
  # ordinary setup and hold paths. The files are left as they are.
  unset_path_exceptions -setup -from $reset
  unset_path_exceptions -hold -from $reset
  set_input_delay -clock clk 0.0 $reset

  # Find any macro port register that the reset clears directly
  set outputs [get_pins -quiet -of_objects [get_cells [dict keys $port_registers]] -filter "direction == output"]
  set cleared [find_timing_paths -fall_from $reset -through $outputs -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -unconstrained]
  if {[llength $cleared]} {
    set path [lindex $cleared 0]
    finish 0 $name "the reset reaches the output of a macro port register directly, to [get_full_name [$path pin]]"
  }

  # Take the latest decision of macro_run
  set late_paths [find_timing_paths -fall_from $reset -to [get_pins $decision_name/D] -path_delay max]
  if {[llength $late_paths] != 1} {
    finish 0 $name "no path from rst_n to macro_run's data input"
  }
  set late [lindex $late_paths 0]
  set late_arrival [sta::time_sta_ui [$late data_arrival_time]]
  set late_clock [sta::time_sta_ui [$late target_clk_delay]]
  set late_setup [sta::time_sta_ui [$late margin]]
  set decision_offset [expr {$late_arrival - $late_clock + $late_setup}]
  puts [format "%s: %s %s, macro_run decides %.3f ns past its clock (arrival %.3f, clock %.3f, setup %.3f)" \
    $name $mode $corner $decision_offset $late_arrival $late_clock $late_setup]
  set late_clock_pins [lreverse [lmap pin [[$late target_clk_path] pins] {get_full_name $pin}]]

  # Take the earliest change at each macro port register
  set paths [find_timing_paths -fall_from $reset -to $ends -path_delay min -group_path_count 10000 \
    -endpoint_path_count 1]
  set count [llength $paths]
  if {$count == 0} {
    finish 0 $name "no path from rst_n to a macro port register in $mode"
  }
  set rows {}
  foreach path $paths {
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set clock [sta::time_sta_ui [$path target_clk_delay]]
    set hold [sta::time_sta_ui [$path margin]]

    # Find the last clock pin shared with macro_run
    set common ""
    foreach pin [lreverse [[$path target_clk_path] pins]] late_pin $late_clock_pins {
      if {[get_full_name $pin] ne $late_pin} {
        break
      }
      set common $late_pin
    }
    lappend rows [list [get_full_name [$path pin]] $arrival $clock $hold $common]
  }

  # Drop the path lists, which the next search frees
  unset paths late late_paths cleared

  # Credit the clock path shared with macro_run
  # The two clock paths are timed late and early, but their common part carries one edge. Ideal clocks share
  # nothing to credit.
  set credits [dict create]
  set margins {}
  foreach row $rows {
    lassign $row end arrival clock hold common
    if {$common eq "" || !$::clock_tree_built} {
      set credit 0.0
    } elseif {[dict exists $credits $common]} {
      set credit [dict get $credits $common]
    } else {
      set pin [get_pins -quiet $common]
      if {![llength $pin]} {
        set pin [get_ports $common]
      }
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      dict set credits $common $credit
    }
    set change_offset [expr {$arrival - $clock - $hold}]
    set margin [expr {$change_offset - $decision_offset + $credit}]
    lappend margins [list $margin $end $change_offset $arrival $clock $hold $credit]
  }
  set rows [lsort -real -index 0 $margins]

  # Print the worst registers and the worst path
  puts "$name: $mode $corner, margin, data input, change offset, arrival, clock, hold, clock credit (ns)"
  foreach row [lrange $rows 0 9] {
    lassign $row margin end change_offset arrival clock hold credit
    puts [format "%s: %s %s %-48s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $name $mode $corner $end $margin \
      $change_offset $arrival $clock $hold $credit]
  }
  lassign [lindex $rows 0] margin end
  puts "$name: latest path to macro_run"
  report_checks -path_delay max -fall_from $reset -to [get_pins $decision_name/D] -format full_clock_expanded
  puts "$name: earliest path to the worst macro port register"
  report_checks -path_delay min -fall_from $reset -to [get_pins $end] -format full_clock_expanded \
    -fields {slew cap fanout}
  puts [format "%s: result parasitics %s paths %d margin %.4f end %s" $name $::parasitics $count $margin $end]
}
