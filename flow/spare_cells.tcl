# Spare cells
source [file join [file dirname [info script]] settings.tcl]
load_stage 2_3_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Lay out one group
# A group is one row of cells. Each tie cell stands in front of the first cell whose inputs it takes.
set sequence {}
set tie_loads {}
set free 0
foreach {master_name count} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master_name in $dont_use} {
    error "spares: $master_name is not a usable cell"
  }
  regsub {^sg13g2_(.*)_\d+$} $master_name {\1} kind
  for {set k 0} {$k < $count} {incr k} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$free == 0} {
        lappend sequence [list tie_[llength $tie_loads] $spare_tie]
        lappend tie_loads {}
        set free $spare_tie_fanout
      }
      lset tie_loads end [concat [lindex $tie_loads end] [list [list ${kind}_$k [$mterm getName]]]]
      incr free -1
    }
    lappend sequence [list ${kind}_$k $master_name]
  }
}
set group_width 0
foreach item $sequence {
  incr group_width [[$db findMaster [lindex $item 1]] getWidth]
}
puts [format "spares: a group holds %d cells and %d tie cells, %.2f um wide" \
  [expr {[llength $sequence] - [llength $tie_loads]}] [llength $tie_loads] [expr {$group_width / double($dbu)}]]

# Collect the rows and the regions that cross each
# A group stands wholly inside a fence or wholly outside every fence, and joins the fence's group.
set region_boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $group_width} {
    continue
  }
  set crossing {}
  foreach region $region_boxes {
    lassign $region x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      lappend crossing $region
    }
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [[$row getSite] getWidth] $crossing]
}
set occupied [dict create]

# Find the free place nearest to a point
# Candidates in each row are the point itself and the places beside every group and fence edge there.
proc find_place {x y} {
  global rows occupied group_width
  set best ""
  set index 0
  foreach row $rows {
    lassign $row x1 y1 x2 y2 orient origin site crossing
    set row_y [expr {($y1 + $y2) / 2}]
    set taken [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]
    set edges [concat {*}$taken]
    foreach region $crossing {
      lappend edges [lindex $region 0] [lindex $region 2]
    }
    set lefts [list [expr {$x - $group_width / 2}]]
    foreach edge $edges {
      lappend lefts [expr {$edge - $group_width}] $edge
    }
    foreach left $lefts {
      set left [expr {$origin + round(($left - $origin) / double($site)) * $site}]
      set left [expr {max($left, $origin + (($x1 - $origin + $site - 1) / $site) * $site)}]
      set left [expr {min($left, $origin + (($x2 - $group_width - $origin) / $site) * $site)}]
      set right [expr {$left + $group_width}]
      if {$left < $x1 || $right > $x2} {
        continue
      }
      set cost [expr {abs($left + $group_width / 2 - $x) + abs($row_y - $y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
        }
      }
      set fence NULL
      foreach region $crossing {
        lassign $region rx1 ry1 rx2 ry2 group
        if {$left < $rx2 && $right > $rx1} {
          if {$left >= $rx1 && $right <= $rx2 && $ry1 <= $y1 && $ry2 >= $y2} {
            set fence $group
          } else {
            set clear 0
          }
        }
      }
      if {$clear} {
        set best [list $cost $index $left $fence]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free place for a group near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  return [lrange $best 1 end]
}

# Sample the rows
lassign [spare_samples $block] samples margin
set reach [expr {round($spare_reach * $dbu) - $margin}]
puts [format "spares: %d samples of the rows, %.2f um margin, %.2f um to plan for" [expr {[llength $samples] / 2}] \
  [expr {$margin / double($dbu)}] [expr {$reach / double($dbu)}]]

# Count the samples that a centre would bring within reach
proc gain {cx cy} {
  global samples nearest reach
  set count 0
  foreach {x y} $samples best $nearest {
    if {$best > $reach && abs($x - $cx) + abs($y - $cy) <= $reach} {
      incr count
    }
  }
  return $count
}

# Take a place for a group and note what it covers
proc take_place {place} {
  global rows occupied group_width centres nearest samples places
  lassign $place index left
  lassign [lindex $rows $index] x1 y1 x2 y2
  dict lappend occupied $index [list $left [expr {$left + $group_width}]]
  set centre [list [expr {$left + $group_width / 2}] [expr {($y1 + $y2) / 2}]]
  lappend centres {*}$centre
  set nearest [spare_nearest $samples $centre $nearest]
  lappend places $place
}

# Find the sample farthest from every group
proc worst_sample {} {
  global samples nearest
  set worst -1
  set at 0
  set index 0
  foreach best $nearest {
    if {$best > $worst} {
      set worst $best
      set at $index
    }
    incr index
  }
  return [list $worst [lindex $samples [expr {2 * $at}]] [lindex $samples [expr {2 * $at + 1}]] $at]
}

# Plan groups on a square lattice turned by 45 degrees
# The core is cut into steps along each side, and the cut points whose indices add up to an even number cover
# the core with squares turned by 45 degrees, of one pitch from centre to corner. A point moves to the nearest
# free place on a row, and is dropped if it would cover no sample that is not covered yet. Groups are then
# added at the worst sample until every sample is within reach.
proc plan {steps} {
  global block reach occupied centres nearest samples places rows group_width
  set occupied [dict create]
  set centres {}
  set places {}
  set nearest [spare_nearest $samples {}]
  set core [$block getCoreArea]
  set lattice 0
  for {set j 0} {$j <= $steps} {incr j} {
    for {set i 0} {$i <= $steps} {incr i} {
      if {($i + $j) % 2} {
        continue
      }
      set place [find_place [expr {[$core xMin] + $i * [$core dx] / $steps}] \
        [expr {[$core yMin] + $j * [$core dy] / $steps}]]
      lassign [lindex $rows [lindex $place 0]] x1 y1 x2 y2
      if {[gain [expr {[lindex $place 1] + $group_width / 2}] [expr {($y1 + $y2) / 2}]]} {
        take_place $place
        incr lattice
      }
    }
  }
  while {[lindex [set worst [worst_sample]] 0] > $reach} {
    lassign $worst distance x y at
    take_place [find_place $x $y]
    if {[lindex $nearest $at] > $reach} {
      error "spares: a group at the nearest free place leaves ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um uncovered"
    }
  }
  return [list $places $lattice [lindex [worst_sample] 0]]
}

# Keep the plan with the fewest groups
# The fewest steps whose pitch stays within the reach, and the next two, are tried. Finer steps leave more room
# for the move to a free place, so fewer groups are added.
set core [$block getCoreArea]
set fewest [expr {int(ceil(max([$core dx], [$core dy]) / double($reach)))}]
set best ""
for {set steps $fewest} {$steps <= $fewest + 2} {incr steps} {
  lassign [plan $steps] places lattice worst
  puts [format "spares: %d steps of %.2f um, %d groups, %d of them on the lattice, worst sample %.2f um" $steps \
    [expr {max([$core dx], [$core dy]) / double($steps) / $dbu}] [llength $places] $lattice [expr {$worst / double($dbu)}]]
  if {$best eq "" || [llength $places] < [llength [lindex $best 1]]
      || ([llength $places] == [llength [lindex $best 1]] && $worst < [lindex $best 2])} {
    set best [list $steps $places $worst]
  }
}
lassign $best steps places worst
puts [format "spares: %d groups from %d steps, every point within %.2f um of a group centre" [llength $places] \
  $steps [expr {($worst + $margin) / double($dbu)}]]

# Make each group and join its tie nets
set group 0
foreach place $places {
  lassign $place index left fence
  lassign [lindex $rows $index] x1 y1 x2 y2 orient
  set prefix spare_[format %02d $group]
  set x $left
  foreach item $sequence {
    lassign $item suffix master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus FIRM
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
  }
  set tie 0
  foreach loads $tie_loads {
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [[$block findInst ${prefix}_tie_$tie] findITerm L_LO] connect $net
    foreach load $loads {
      lassign $load suffix pin
      [[$block findInst ${prefix}_$suffix] findITerm $pin] connect $net
    }
    incr tie
  }
  puts [format "spares: group %02d centred at (%.2f, %.2f)%s" $group \
    [expr {($left + $group_width / 2) / double($dbu)}] [expr {($y1 + $y2) / 2.0 / $dbu}] \
    [expr {$fence eq "NULL" ? "" : " in [$fence getName]"}]]
  incr group
}

# Join the supply pins and hold the spares
# A dont_touch cell's pins can no longer be connected, so the supply pins are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Write the planned places
# A metal-only change later reads the spares' names, cells and places from this file.
set lines {}
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%s,%.3f,%.3f,%s" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set cells [llength $lines]
set channel [open $out/spare_cells.csv w]
puts $channel "group,instance,master,x_um,y_um,orient"
puts $channel [join [lsort $lines] \n]
close $channel
puts [format "spares: %d cells, %.0f um2, planned places in %s" $cells $area $out/spare_cells.csv]

write_stage 2_4_spares.odb
