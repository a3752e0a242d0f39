# Spare cells
source [file join [file dirname [file normalize [info script]]] layout_common.tcl]
set name spare-cells
set plan_file [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "build/flow/spare_cells.csv"}]
set used_file [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set failed 0
set passed 0

# Report one result
proc result {ok item text} {
  global failed passed name
  puts "check: [expr {$ok ? "PASS" : "FAIL"}] $name $item: $text"
  incr [expr {$ok ? "passed" : "failed"}]
}

# Count and name the first few of a list
proc listing {items} {
  set shown [join [lrange $items 0 2] {, }]
  return [expr {[llength $items] > 3 ? "$shown and [expr {[llength $items] - 3}] more" : $shown}]
}

guard $name {
  set block [read_design $name]
  set dbu [$block getDbUnitsPerMicron]

  # Read the plan
  if {![file exists $plan_file]} {
    finish 0 $name "no plan at $plan_file"
  }
  puts "$name: reading $plan_file"
  set channel [open $plan_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne "group,instance,master,x_um,y_um,orient"} {
    finish 0 $name "the plan's first line is not its header: [lindex $lines 0]"
  }
  set plan [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields group inst_name master_name x y orient
    if {[llength $fields] != 6 || ![string match spare_* $inst_name] || ![string is double -strict $x]
        || ![string is double -strict $y]} {
      finish 0 $name "unparsed line in the plan: $line"
    }
    dict set plan $inst_name [list $master_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  }
  if {![dict size $plan]} {
    finish 0 $name "the plan lists no cells"
  }

  # Read the spares that a change has taken
  # Their places and masters are checked as before, and the tie, output and isolation items leave them out. Each
  # must have left its ties, so a listed spare that is still free fails.
  set used [dict create]
  if {$used_file ne ""} {
    if {![file exists $used_file]} {
      finish 0 $name "no list of spares in use at $used_file"
    }
    set channel [open $used_file]
    foreach line [split [string trim [read $channel]] \n] {
      set inst_name [lindex $line 0]
      if {![dict exists $plan $inst_name] || [lindex [dict get $plan $inst_name] 0] eq $spare_tie} {
        close $channel
        finish 0 $name "unparsed line in the list of spares in use: $line"
      }
      dict set used $inst_name 1
    }
    close $channel
    puts "$name: [dict size $used] spares in use, from $used_file"
  }

  # Find the spare cells of the database
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  set missing [lmap inst_name [dict keys $plan] {
    if {[dict exists $spares $inst_name]} continue
    set inst_name
  }]
  set extra [lmap inst_name [dict keys $spares] {
    if {[dict exists $plan $inst_name]} continue
    set inst_name
  }]
  set text "[dict size $plan] planned, [dict size $spares] in the database"
  if {[llength $missing]} {
    append text ", [llength $missing] missing: [listing $missing]"
  }
  if {[llength $extra]} {
    append text ", [llength $extra] not planned: [listing $extra]"
  }
  result [expr {![llength $missing] && ![llength $extra]}] plan $text

  # Compare places and masters with the plan
  set moved {}
  set resized {}
  foreach inst_name [dict keys $plan] {
    if {![dict exists $spares $inst_name]} {
      continue
    }
    set inst [dict get $spares $inst_name]
    lassign [dict get $plan $inst_name] master_name x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend moved $inst_name
      puts [format "%s: %s at (%.3f, %.3f) %s %s, planned (%.3f, %.3f) %s" $name $inst_name \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
        [$inst getOrient] [$inst getPlacementStatus] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend resized "$inst_name ([[$inst getMaster] getName], planned $master_name)"
    }
  }
  result [expr {![llength $moved]}] places [expr {[llength $moved] ? "[llength $moved] moved or not fixed: [listing $moved]" \
    : "every cell at its planned place and orientation, FIRM or LOCKED"}]
  result [expr {![llength $resized]}] masters [expr {[llength $resized] ? "[llength $resized] changed: [listing $resized]" \
    : "every cell of its planned master"}]

  # Count each group's cells
  set contents [dict create]
  set ties 0
  set area 0.0
  foreach inst [dict values $spares] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set count [expr {[dict exists $contents $group [$master getName]] ? [dict get $contents $group [$master getName]] : 0}]
    dict set contents $group [$master getName] [expr {$count + 1}]
    if {[$master getName] eq $spare_tie} {
      incr ties
    }
  }
  set short {}
  dict for {group counts} $contents {
    foreach {master_name count} $spare_group {
      set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
      if {$found < $count} {
        lappend short "group $group has $found $master_name"
      }
    }
  }
  set taken [dict create]
  foreach inst_name [dict keys $used] {
    regexp {^spare_(\d+)_} $inst_name -> group
    dict lappend taken $group $inst_name
  }
  if {[dict size $used]} {
    puts "$name: in use by group: [join [lmap {group names} $taken {string cat "$group ([llength $names])"}] {, }]"
  }
  set wanted [join [lmap {master_name count} $spare_group {string cat "$count $master_name"}] {, }]
  result [expr {[dict size $contents] && ![llength $short]}] contents [expr {[llength $short] ? \
    "[llength $short] short: [listing $short]" : "[dict size $contents] groups, each with at least $wanted"}]
  puts [format "%s: %d groups, %d cells of which %d tie cells, %.0f um2" $name [dict size $contents] \
    [dict size $spares] $ties $area]

  # Trace every pin
  # Inputs must sit on a net of spare cells that a spare tie cell drives, within its fanout. Outputs stay
  # unconnected, and no spare net reaches any other cell, so no spare is in a scan chain or in use.
  set untied {}
  set connected {}
  set shared {}
  set crowded {}
  set scan {}
  set unheld {}
  set inputs 0
  set nets [dict create]
  set astray_used {}
  foreach inst [dict values $spares] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} {
      set free 1
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {[[$pin getMTerm] getIoType] ne "INPUT" \
            || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie} {
          set free 0
        }
      }
      if {$free} {
        lappend astray_used [$inst getName]
      }
      continue
    }
    if {[string match sg13g2_sdf* $master_name]} {
      lappend scan [$inst getName]
    }
    if {![$inst isDoNotTouch]} {
      lappend unheld [$inst getName]
    }
    foreach pin [$inst getITerms] {
      set direction [[$pin getMTerm] getIoType]
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
      set net [$pin getNet]
      if {$direction ne "INPUT" && $master_name ne $spare_tie} {
        if {$net ne "NULL"} {
          lappend connected $pin_name
        }
        continue
      }
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
      if {$direction eq "INPUT"} {
        incr inputs
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie
            || ![string match spare_* [[$driver getInst] getName]]} {
          lappend untied $pin_name
        }
      }
    }
  }
  dict for {net_name net} $nets {
    set loads 0
    set drivers 0
    foreach pin [$net getITerms] {
      if {[dict exists $used [[$pin getInst] getName]]} {
        continue
      }
      if {![string match spare_* [[$pin getInst] getName]]} {
        lappend shared "$net_name ([[$pin getInst] getName])"
      }
      incr loads [expr {[[$pin getMTerm] getIoType] eq "INPUT"}]
      incr drivers [expr {[[$pin getMTerm] getIoType] ne "INPUT"}]
    }
    if {[llength [$net getBTerms]] || ![string match spare_* $net_name]} {
      lappend shared $net_name
    }
    if {$loads > $spare_tie_fanout || $drivers != 1} {
      lappend crowded "$net_name ($drivers drivers, $loads loads)"
    }
    if {![$net isDoNotTouch]} {
      lappend unheld $net_name
    }
  }
  set problems {}
  if {[llength $untied]} {
    lappend problems "[llength $untied] not tied to a spare tie cell: [listing $untied]"
  }
  if {[llength $crowded]} {
    lappend problems "[llength $crowded] nets badly driven or over fanout $spare_tie_fanout: [listing $crowded]"
  }
  result [expr {![llength $problems]}] inputs [expr {[llength $problems] ? [join $problems {; }] : \
    "$inputs inputs tied low on [dict size $nets] spare nets, each with one tie cell and at most $spare_tie_fanout loads"}]
  result [expr {![llength $connected]}] outputs [expr {[llength $connected] ? "[llength $connected] on a net: [listing $connected]" \
    : "every output open"}]
  set problems {}
  if {[llength $shared]} {
    lappend problems "[llength $shared] nets shared with other cells or ports: [listing $shared]"
  }
  if {[llength $scan]} {
    lappend problems "[llength $scan] scan flip-flops: [listing $scan]"
  }
  result [expr {![llength $problems]}] isolation [expr {[llength $problems] ? [join $problems {; }] : \
    "no spare is a scan flip-flop, and no spare net reaches another cell or a port"}]
  if {[dict size $used]} {
    result [expr {![llength $astray_used]}] used [expr {[llength $astray_used] ? \
      "[llength $astray_used] listed in use but still tied and open: [listing $astray_used]" : \
      "[dict size $used] spares in use, each rewired, and left out of the tie, output and isolation items"}]
  }
  result [expr {![llength $unheld]}] held [expr {[llength $unheld] ? "[llength $unheld] not dont_touch: [listing $unheld]" \
    : "every spare cell and net is dont_touch"}]

  # Keep to the rows
  # Rows stop at the keep-out and at the macros' halos, so a cell inside a row with the row's orientation and
  # on its sites is clear of both.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [lindex [$row getOrigin] 0] \
      [[$row getSite] getWidth]]
  }
  lassign [keepout_box $block] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set astray {}
  foreach inst [dict values $spares] {
    set box [$inst getBBox]
    set fits 0
    foreach row $rows {
      lassign $row x1 y1 x2 y2 orient origin site
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] == $y1 && [$box yMax] == $y2
          && [$inst getOrient] eq $orient && ([$box xMin] - $origin) % $site == 0} {
        set fits 1
        break
      }
    }
    foreach area_box [concat [list [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]] $macro_boxes] {
      lassign $area_box x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set fits 0
      }
    }
    if {!$fits} {
      lappend astray [$inst getName]
    }
  }
  result [expr {![llength $astray]}] rows [expr {[llength $astray] ? "[llength $astray] off the rows: [listing $astray]" \
    : "every cell on a row's sites, clear of the keep-out and the macros"}]

  # Measure the coverage
  set boxes [dict create]
  foreach inst [dict values $spares] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x1 y1 x2 y2
      dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {group box} $boxes {
    lassign $box x1 y1 x2 y2
    lappend centres [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }
  lassign [spare_samples $block] samples margin
  set worst -1
  set index 0
  foreach best [spare_nearest $samples $centres] {
    if {$best > $worst} {
      set worst $best
      set at $index
    }
    incr index
  }
  if {$worst < 0 || $worst eq "inf"} {
    finish 0 $name "no row sample or no group to measure the coverage"
  }
  set bound [expr {($worst + $margin) / double($dbu)}]
  result [expr {$bound <= $spare_reach}] coverage [format \
    "every point of the rows within %.2f um of a group centre along rows and columns (worst of %d samples %.2f um at (%.2f, %.2f), plus %.2f um between samples), limit %.0f um" \
    $bound [expr {[llength $samples] / 2}] [expr {$worst / double($dbu)}] [expr {[lindex $samples [expr {2 * $at}]] / double($dbu)}] \
    [expr {[lindex $samples [expr {2 * $at + 1}]] / double($dbu)}] [expr {$margin / double($dbu)}] $spare_reach]

  puts "check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
