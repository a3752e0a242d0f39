# Layout check helpers
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set check_dir [file dirname [file normalize [info script]]]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$out/checks"}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $threads}]
set_thread_count $threads
file mkdir $out

# Typical views
# The flow times only slow and fast. The channel checks also need the typical corner of the sign-off.
dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $platform/lib/${sram_name}_typ_1p20V_25C.lib]

# Print the verdict and leave
proc finish {ok name text} {
  puts "check: [expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  exit [expr {$ok ? 0 : 1}]
}

# Run a check body, failing on any error
proc guard {name body} {
  if {[catch {uplevel #0 $body} message]} {
    finish 0 $name "stopped on an error: [lindex [split $message \n] 0]"
  }
}

# Read the database or a DEF with the kit's LEF
proc read_design {name} {
  global check_db lef_files
  if {![file exists $check_db]} {
    finish 0 $name "no database at $check_db"
  }
  puts "$name: reading $check_db"
  if {[file extension $check_db] eq ".def"} {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $check_db
  } else {
    read_db $check_db
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish 0 $name "no block in $check_db"
  }
  return $block
}

# Find the keep-out square at the south-west core corner
proc keepout_box {block} {
  global keepout_side
  set core [$block getCoreArea]
  set side [expr {round($keepout_side * [$block getDbUnitsPerMicron])}]
  return [list [$core xMin] [$core yMin] [expr {[$core xMin] + $side}] [expr {[$core yMin] + $side}]]
}

# Load one timing corner in one mode, func unless named
# Each corner gets its own session, because the latencies of several corners in one session mix.
proc load_corner {name corner {mode func}} {
  global corner_libs out
  if {![dict exists $corner_libs $corner]} {
    finish 0 $name "unknown corner $corner"
  }
  set block [read_design $name]
  set corner_libs [dict create $corner [dict get $corner_libs $corner]]
  read_libraries
  set_layer_models

  # Propagate clocks once a tree drives the registers
  # Before clock tree synthesis the pad's net drives every register, and propagating it would time a
  # single net of thousands of loads.
  set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_clk/p2c]] -filter "direction == input"]]
  if {[info exists ::env(CHECK_PROPAGATED)]} {
    set ::clock_tree_built $::env(CHECK_PROPAGATED)
  } else {
    set ::clock_tree_built [expr {$fanout <= 64}]
  }
  if {$::clock_tree_built} {
    puts "$name: clock pad drives $fanout pins, clocks propagated"
  } else {
    puts "$name: NOTE clock pad drives $fanout pins, no tree yet, so clocks are ideal"
  }
  set files [lmap file [dict get $::mode_sdc $mode] {file join $::flow_dir constraints $file}]
  if {[info exists ::env(CHECK_SDC_EXTRA)]} {
    lappend files $::env(CHECK_SDC_EXTRA)
    puts "$name: NOTE extra constraints from $::env(CHECK_SDC_EXTRA)"
  }
  read_constraints $mode $files

  # Read the corner's SPEF, or estimate from placement
  set spef ""
  if {[info exists ::env(CHECK_SPEF_$corner)]} {
    set spef $::env(CHECK_SPEF_$corner)
  } elseif {[info exists ::env(CHECK_SPEF_DIR)]} {
    set found [glob -nocomplain -directory $::env(CHECK_SPEF_DIR) *${corner}*.spef]
    if {[llength $found] != 1} {
      finish 0 $name "expected one *${corner}*.spef in $::env(CHECK_SPEF_DIR), found [llength $found]"
    }
    set spef [lindex $found 0]
  }
  if {$spef ne ""} {
    if {![file exists $spef]} {
      finish 0 $name "no SPEF at $spef"
    }
    read_spef $spef

    # Count drivers without parasitics
    # Nets that reach a top-level port run from the pad cell to its bond pad and are left out.
    set log $out/annotation_$corner.log
    tee -file $log -quiet {report_parasitic_annotation -report_unannotated}
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text \
        -> count listing partial]} {
      finish 0 $name "no annotation counts in the report on $spef"
    }
    set missing {}
    set abutted 0
    set open_outputs 0
    foreach driver [split [string trim $listing] \n] {
      set driver [string trim $driver]
      if {[llength [get_ports -quiet $driver]]} {
        continue
      }
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} {
        finish 0 $name "unannotated driver $driver is neither a port nor a pin"
      }
      # Leave out an open output, such as a spare cell's, which has no wire to extract
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        incr open_outputs
        continue
      }
      if {[llength [get_ports -quiet -of_objects $net]]} {
        continue
      }

      # Leave out a driver with no load, and a net whose two pins touch, which the router joins without a wire
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [llength [$db_net getITerms]] == 1 && [llength [$db_net getBTerms]] == 0} {
        incr abutted
        continue
      }
      if {$db_net ne "NULL" && [$db_net getWire] eq "NULL" && [llength [$db_net getITerms]] == 2} {
        lassign [lmap iterm [$db_net getITerms] {$iterm getBBox}] first second
        if {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] && [$first yMin] <= [$second yMax]
            && [$second yMin] <= [$first yMax]} {
          incr abutted
          continue
        }
      }
      lappend missing $driver
    }
    if {[llength $missing] || $partial} {
      finish 0 $name "[llength $missing] drivers without parasitics and $partial partly without in $spef, first [lindex $missing 0]"
    }
    puts "$name: [expr {$count - $abutted - $open_outputs}] port and pad drivers, $abutted drivers with no load or\
      touching their only load and $open_outputs open outputs, without parasitics, left out"
    puts "$name: parasitics from $spef, every other driver annotated"
    set ::parasitics spef
  } else {
    estimate_parasitics -placement
    set ::parasitics estimated
    puts "$name: NOTE no SPEF for $corner, parasitics are placement estimates"
  }
  return $block
}

# Run every corner in a session of its own and collect the result lines
proc run_corners {name script} {
  set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow typ fast}}]
  set results [dict create]
  foreach corner $corners {
    puts "$name: corner $corner"
    set ::env(CHECK_CORNER) $corner
    set channel [open "|openroad -no_init -exit $script 2>@1"]
    unset ::env(CHECK_CORNER)
    while {[gets $channel line] >= 0} {
      if {[regexp "^($name|check):|ERROR|^Error" $line]} {
        puts "  $line"
      }
      if {[regexp "^$name: result (.*)$" $line -> result]} {
        dict set results $corner $result
      }
    }
    if {[catch {close $channel} message]} {
      puts "$name: the $corner session ended with an error: [lindex [split $message \n] 0]"
    }
    if {![dict exists $results $corner]} {
      finish 0 $name "no result from the $corner corner"
    }
  }
  return $results
}
