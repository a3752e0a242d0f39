# Grid analysis setup

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set margin 1.25
set supply_volts 1.2
set supply_nets {VDD VSS}
set feed_masters [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

proc fail {text} {
  global check_name
  puts "check: FAIL $check_name $text"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the database alone
# No Liberty is read, so every instance draws exactly the power that the table gives it.
proc read_grid_database {} {
  global database supply_nets
  if {![file exists $database]} {
    fail "no database $database"
  }
  puts "$::check_name: reading $database"
  read_db $database
  set block [ord::get_db_block]
  foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      fail "no grid on $net_name in $database"
    }
  }
  return $block
}

# Read the instance powers and scale them to the given core power
# The table holds instance, master and power in watts, one instance a line after a header. Pads take zero,
# since their drivers draw from the I/O supply. A pad with no power at all stopped write_pg_spice with map::at
# on its first supply pin.
proc read_instance_powers {block table_file power_mw scale} {
  if {![file exists $table_file]} {
    fail "no power table $table_file"
  }
  set channel [open $table_file]
  gets $channel header
  if {[lrange [split $header "\t"] 0 2] ne {instance master power_w}} {
    close $channel
    fail "unexpected header in $table_file: $header"
  }
  set powers {}
  set total 0.0
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    lassign $fields name master power
    if {[llength $fields] < 3 || ![string is double -strict $power]} {
      close $channel
      fail "unparsed line $line_number of $table_file: $line"
    }
    # Escape the brackets of names written by the timer
    set inst [$block findInst $name]
    if {$inst eq "NULL" && ![string match {*\\\[*} $name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      close $channel
      fail "instance $name of $table_file is not in the database"
    }
    if {[[$inst getMaster] isPad]} {
      lappend powers $inst 0.0
      continue
    }
    lappend powers $inst $power
    set total [expr {$total + $power}]
  }
  close $channel
  if {$total <= 0.0} {
    fail "no core power in $table_file"
  }
  set factor [expr {$scale * $power_mw * 1e-3 / $total}]
  puts "$::check_name: [expr {[llength $powers] / 2}] instances, table total [format %.3f [expr {$total * 1e3}]] mW,\
    scaled by [format %.4f $factor] to [format %.3f [expr {$scale * $power_mw}]] mW"
  return [list $powers $factor]
}

# Apply instance powers
proc apply_instance_powers {powers factor {overrides {}}} {
  foreach {inst power} $powers {
    set name [$inst getName]
    if {[dict exists $overrides $name]} {
      set value [dict get $overrides $name]
    } else {
      set value [expr {$power * $factor}]
    }
    set_pdnsim_inst_power -inst $name -power $value
  }
}

# Write the voltage sources of one net
# Each core supply pad of the net feeds it through its pin shapes on the top supply layer. The pad's own
# metal is not modelled, so every shape of the pin is one node and the bond side feeds the ring bus side.
# A stub that meets the pad's pin on TopMetal1 alone is therefore fed as well.
proc write_sources {block net_name file_name} {
  global feed_masters supply_volts
  set dbu [$block getDbUnitsPerMicron]
  set top_layer [[$block getTech] findLayer TopMetal2]
  set master_name [dict get $feed_masters $net_name]
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply_volts}]
  set channel [open $file_name w]
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set shapes 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $top_layer} {
          continue
        }
        set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
        set size [expr {min([$rect dx], [$rect dy]) / double($dbu)}]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
        incr shapes
      }
    }
    if {$shapes == 0} {
      close $channel
      fail "pad [$inst getName] has no $net_name pin on [$top_layer getName]"
    }
    set box [$inst getBBox]
    lappend pads [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  close $channel
  if {![llength $pads]} {
    fail "no $master_name pad feeds $net_name"
  }
  return $pads
}
