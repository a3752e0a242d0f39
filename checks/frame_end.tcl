# Frame end against the last word
set script [file normalize [info script]]
source [file join [file dirname $script] layout_common.tcl]
set name frame-end

# Host timing of the interface description, section "SPI frames"
# spi_cs_n rises at least this long after the last rising edge of spi_sck. A bad input can set another figure.
set frame_end_ns [expr {[info exists ::env(FRAME_END_NS)] ? $::env(FRAME_END_NS) : 20.0}]

# Run every mode and corner in a session of its own, the modes of a corner side by side
if {![info exists ::env(CHECK_CORNER)]} {
  guard $name {
    set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow typ fast}}]
    set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func bist shift}}]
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
        set ::env(CHECK_OUT) [file join $check_out frame_end_${mode}_$corner]
        set log [file join $check_out frame_end_${mode}_$corner.log]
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
        if {[dict get $result paths] == 0} {
          continue
        }
        set slack [dict get $result slack]
        if {$slack < 0.0} {
          lappend failures "$mode $corner [format %.3f $slack] ns at [dict get $result end]"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $mode $corner [dict get $result end]]
        }
      }
    }
    if {$worst eq ""} {
      finish 0 $name "no path from spi_cs_n through the frame clear in any mode"
    }
    lassign $worst slack mode corner end
    set text [format "worst hold slack %.3f ns at %s, %s %s, with spi_cs_n rising %.1f ns after the last spi_sck edge" \
      $slack $end $mode $corner $frame_end_ns]
    if {[llength $estimates]} {
      append text ", estimate with placement parasitics at [join $estimates {, }]"
    }
    if {[llength $failures]} {
      append text ", negative at [join $failures {; }]"
    }
    finish [expr {![llength $failures]}] $name $text
  }
}

# Time one mode at one corner
# The rise of spi_cs_n clears the frame flip-flops, and through their clear-to-output arcs it reaches the inputs of
# the request registers while the last rising edge of spi_sck is still on its way to their clocks. The timer leaves
# those arcs out unless they are switched on. The hold check of the request registers then bounds the race.
guard $name {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  sta::set_preset_clr_arcs_enabled 1
  load_corner $name $corner $mode
  set input [get_ports spi_cs_n]
  set mux [get_pins -quiet u_core.u_spi.u_frame_clear_mux/X]
  if {[llength $input] != 1 || [llength $mux] != 1} {
    finish 0 $name "no spi_cs_n port or no frame clear mux output"
  }

  # Find the request registers' data inputs
  set request_cells [get_cells -quiet {u_core.u_spi.request_* u_core.u_spi.u_request_toggle}]
  set request_names [lmap cell $request_cells {get_full_name $cell}]
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $request_names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      lappend ends $pin
    }
  }
  if {[llength $ends] == 0} {
    finish 0 $name "no data inputs of request registers in $mode"
  }
  puts "$name: $mode $corner, [llength $request_cells] request registers, [llength $ends] data inputs"

  # Set the host's frame end where spi_sck is a clock
  if {[llength [get_clocks -quiet spi_sck]]} {
    set_input_delay -clock spi_sck -min -rise $frame_end_ns $input
    puts "$name: spi_cs_n rises $frame_end_ns ns after the spi_sck edge"
  }
  set paths [find_timing_paths -rise_from $input -through $mux -to $ends -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  set count [llength $paths]
  if {$count == 0} {
    if {$mode ne "shift"} {
      finish 0 $name "no path from spi_cs_n through the frame clear to a request register in $mode"
    }
    puts "$name: $mode $corner, no path, as test_mode holds the frame clear mux on the test reset"
    puts "$name: result parasitics $::parasitics paths 0"
    exit 0
  }

  # Print the worst path and the slack at each request register
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set end [get_full_name [$path pin]]
  foreach other $paths {
    puts [format "%s: %s %s %-40s %.3f ns" $name $mode $corner [get_full_name [$other pin]] \
      [sta::time_sta_ui [$other slack]]]
  }
  report_checks -path_delay min -rise_from $input -through $mux -to [$path pin] -format full_clock_expanded \
    -fields {slew cap fanout}
  puts [format "%s: result parasitics %s paths %d slack %.4f end %s" $name $::parasitics $count $slack $end]
}
