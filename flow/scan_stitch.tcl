# Scan stitch
source [file join [file dirname [info script]] settings.tcl]
load_stage 3_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan ports by chain
# Chain k leaves through the first channel pad clockwise on side k, the lowest channel number there.
set scan_inputs {spi_sck spi_mosi spi_cs_n trig}
set scan_sides {west north east south}
set scan_outputs {}
foreach side $scan_sides {
  set channels {}
  foreach name [dict get $pad_order $side] {
    if {[regexp {^ch_out\[(\d+)\]$} $name -> channel]} {
      lappend channels $channel
    }
  }
  lappend scan_outputs "ch_out\[[tcl::mathfunc::min {*}$channels]\]"
}
if {[llength $scan_inputs] != $scan_chains} {
  error "stitch: [llength $scan_inputs] scan inputs for $scan_chains chains"
}

# Find the pad cell of a port
proc port_pad {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "stitch: no port $name"
  }
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isPad]} {
      return [$pin getInst]
    }
  }
  error "stitch: port $name reaches no pad"
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] ok x y
  if {!$ok} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

# Find the clock branch of a pin
# A branch is named by the first cell behind the clock pin's buffers: the clock pad, a clock gate or the
# SPI clock mux.
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "stitch: clock pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver"
}

# Collect the scan flip-flops by branch
# Both synchronizer modules name their first stage stage1, and no chain may end there. Spare cells stay out of
# the chains.
set flops {}
set branch_of [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set root [clock_root [$inst findITerm CLK]]
  lappend flops $name
  dict set branch_of $name $root
  dict lappend members $root $name
  lassign [$inst getLocation] x y
  set place($name) [list $x $y]
  set first_stage($name) [string match *.stage1_reg $name]
}
set total [llength $flops]
puts "stitch: $total scan flip-flops on [dict size $members] clock branches"
set free_branch ""
dict for {root names} $members {
  set root_inst [$block findInst $root]
  if {[[$root_inst getMaster] isPad]} {
    set free_branch $root
  }
  puts "stitch: branch $root ([[$root_inst getMaster] getName]), [llength $names] flip-flops"
}
if {$free_branch eq ""} {
  error "stitch: no flip-flop is clocked straight from the clock pad"
}

# Size the chains
set targets {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend targets [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
}

# Find each chain's ends
set chain_start {}
set chain_end {}
set chain_in_net {}
set chain_mux {}
foreach input $scan_inputs output $scan_outputs {
  set pin [[port_pad $input] findITerm p2c]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "stitch: the pad of $input has no core-side net"
  }
  lappend chain_in_net [$pin getNet]
  lappend chain_start [pin_xy $pin]
  set driver [[[port_pad $output] findITerm c2p] getNet]
  set mux [[$driver getFirstOutput] getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "stitch: $output's pad is driven by [$mux getName], not by a scan mux"
  }
  set select [[[[$mux findITerm S] getNet] getFirstOutput] getInst]
  if {$select ne [port_pad test_mode]} {
    error "stitch: the mux [$mux getName] before $output is not selected by test_mode"
  }

  # End the chain on the interlock gate ahead of the mux
  # The gate holds the scan output low while ilock_n is low, so the chain must enter at its A input and not at
  # the mux, which would bypass the interlock in test mode.
  set gate [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
  if {![string match *.g_scan.u_scan_gate [$gate getName]]} {
    error "stitch: the mux [$mux getName] before $output takes A1 from [$gate getName], not from its interlock gate"
  }
  set source [[[[$gate findITerm B] getNet] getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
    set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$source ne [port_pad ilock_n]} {
    error "stitch: the interlock gate [$gate getName] before $output does not take ilock_n"
  }
  lappend chain_mux $gate
  lappend chain_end [pin_xy [$gate findITerm A]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {names} {
  global place
  set x 0.0
  set y 0.0
  foreach name $names {
    set x [expr {$x + [lindex $place($name) 0]}]
    set y [expr {$y + [lindex $place($name) 1]}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Give each gated branch whole to one chain
# Largest first, each to the chain with room whose output is nearest. A branch that fits nowhere is split
# over the chains with most room. Every change of branch inside a chain costs a lockup latch.
set room $targets
set runs [lrepeat $scan_chains {}]
set gated [lsort -command {apply {{a b} {
  global members
  expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}
}}} [lsearch -all -inline -not -exact [dict keys $members] $free_branch]]
foreach root $gated {
  set names [dict get $members $root]
  set middle [centroid $names]
  while {[llength $names]} {
    set best -1
    for {set k 0} {$k < $scan_chains} {incr k} {
      if {[lindex $room $k] >= [llength $names] && ($best < 0 \
          || [distance $middle [lindex $chain_end $k]] < [distance $middle [lindex $chain_end $best]])} {
        set best $k
      }
    }
    if {$best < 0} {
      set best [lsearch -exact $room [tcl::mathfunc::max {*}$room]]
    }
    set count [expr {min([llength $names], [lindex $room $best])}]
    lset runs $best [concat [lindex $runs $best] [list [list $root [lrange $names 0 $count-1]]]]
    lset room $best [expr {[lindex $room $best] - $count}]
    set names [lrange $names $count end]
  }
}

# Share the free flip-flops out by direction
# Sorted clockwise from the west around the core's centre, the free flip-flops are cut into one arc per
# chain, in the order of the output sides, turned so that each arc faces its own side.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pi [expr {acos(-1)}]
set keyed {}
foreach name [dict get $members $free_branch] {
  lassign $place($name) x y
  set angle [expr {fmod(3 * $pi - atan2($y - $centre_y, $x - $centre_x), 2 * $pi)}]
  lappend keyed [list $angle $name]
}
set keyed [lsort -real -index 0 $keyed]
set count [llength $keyed]
set best_cost ""
for {set step 0} {$step < 360} {incr step} {
  set shift [expr {$step * $count / 360}]
  set first $shift
  set cost 0.0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set size [lindex $room $k]
    if {$size} {
      set angle [lindex $keyed [expr {($first + $size / 2) % $count}] 0]
      set gap [expr {abs($angle - $k * $pi / 2)}]
      set cost [expr {$cost + min($gap, 2 * $pi - $gap)}]
    }
    incr first $size
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set best_shift $shift
  }
}
set keyed [concat [lrange $keyed $best_shift end] [lrange $keyed 0 $best_shift-1]]
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set size [lindex $room $k]
  if {$size} {
    set names [lmap item [lrange $keyed $first [expr {$first + $size - 1}]] {lindex $item 1}]
    lset runs $k [concat [list [list $free_branch $names]] [lindex $runs $k]]
    incr first $size
  }
}

# Order flip-flops by nearest neighbour
# Flip-flops named in avoid are not taken first.
proc nearest_order {names from {avoid {}}} {
  global place
  set left $names
  set order {}
  set here $from
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach name $left {
      if {!([llength $order] == 0 && [dict exists $avoid $name] && [llength $left] > 1)} {
        set gap [distance $here $place($name)]
        if {$best < 0 || $gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
      }
      incr index
    }
    set name [lindex $left $best]
    lappend order $name
    set here $place($name)
    set left [lreplace $left $best $best]
  }
  return $order
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Order each chain
# Runs go in the order that makes the shortest path between their centres. Each run is walked from the
# end of the one before; the last is walked back from the scan output, so that the chain ends beside its
# pad and not on a synchronizer's first stage.
set avoid [dict create]
foreach name $flops {
  if {$first_stage($name)} {
    dict set avoid $name 1
  }
}
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set start [lindex $chain_start $k]
  set end [lindex $chain_end $k]
  set best_order ""
  set chain_runs [lindex $runs $k]
  set indices {}
  for {set i 0} {$i < [llength $chain_runs]} {incr i} {
    lappend indices $i
  }
  # Try every order of a few runs, else take the nearest run next
  # With a clock gate for each few registers a chain holds dozens of runs, whose orders can't be listed.
  if {[llength $indices] <= 6} {
    set orders [permutations $indices]
  } else {
    set left $indices
    set here $start
    set greedy {}
    while {[llength $left]} {
      set best ""
      foreach i $left {
        set gap [distance $here [centroid [lindex $chain_runs $i 1]]]
        if {$best eq "" || $gap < $best_gap} {
          set best $i
          set best_gap $gap
        }
      }
      lappend greedy $best
      set here [centroid [lindex $chain_runs $best 1]]
      set left [lsearch -all -inline -not -exact $left $best]
    }
    set orders [list $greedy]
  }
  foreach permutation $orders {
    set order [lmap i $permutation {lindex $chain_runs $i}]
    set here $start
    set length 0
    foreach run $order {
      set middle [centroid [lindex $run 1]]
      set length [expr {$length + [distance $here $middle]}]
      set here $middle
    }
    set length [expr {$length + [distance $here $end]}]
    if {$best_order eq "" || $length < $best_length} {
      set best_order $order
      set best_length $length
    }
  }
  puts "stitch: chain $k runs [join [lmap run $best_order {
    format {%s (%d)} [lindex $run 0] [llength [lindex $run 1]]
  }] {, then }]"
  set chain {}
  set here $start
  foreach run [lrange $best_order 0 end-1] {
    set ordered [nearest_order [lindex $run 1] $here]
    set chain [concat $chain $ordered]
    set here $place([lindex $ordered end])
  }
  set chain [concat $chain [lreverse [nearest_order [lindex $best_order end 1] $end $avoid]]]
  if {$first_stage([lindex $chain end])} {
    error "stitch: chain $k can only end on the synchronizer stage [lindex $chain end]"
  }
  lappend chains $chain
}

# Connect a pin to a net, leaving its old net
# Placement holds the channel and status nets as dont_touch, and some of them are a chain's links.
proc move_pin {pin net} {
  set old [$pin getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      set touch($held) [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  foreach {held value} [array get touch] {
    $held setDoNotTouch $value
  }
}

# Find or make a flip-flop's output net
proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

# Place a new cell beside a flip-flop and in its group
proc add_cell {master name beside} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$beside getGroup] ne "NULL"} {
    [$beside getGroup] addInst $inst
  }
  return $inst
}

# Take every scan enable from scan_en
# A scan flip-flop instantiated in the RTL may come with its enable tied low, and would not shift.
set scan_enable_net [[[port_pad scan_en] findITerm p2c] getNet]
set enables 0
foreach name $flops {
  set enable [[$block findInst $name] findITerm SCE]
  if {[$enable getNet] ne $scan_enable_net} {
    move_pin $enable $scan_enable_net
    incr enables
  }
}
puts "stitch: $enables scan enables moved to scan_en"

# Stitch the chains
# Where the clock branch changes, a latch open while the launching clock is low holds the bit through
# that clock's high phase, so that the next branch may see its edge late by up to half a period.
set lockups 0
set wire_total 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set net [lindex $chain_in_net $k]
  set here [lindex $chain_start $k]
  set previous ""
  set chain_lockups 0
  set wire 0
  foreach name $chain {
    set inst [$block findInst $name]
    if {$previous ne "" && [dict get $branch_of $previous] ne [dict get $branch_of $name]} {
      set upstream [$block findInst $previous]
      set latch [add_cell sg13g2_dllrq_1 scan_lockup_${k}_$chain_lockups $upstream]
      set tie [add_cell sg13g2_tiehi scan_lockup_${k}_${chain_lockups}_tie $upstream]
      set high [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      move_pin [$latch findITerm D] $net
      move_pin [$latch findITerm GATE_N] [[$upstream findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_q]
      [$latch findITerm Q] connect $net
      incr chain_lockups
    }
    move_pin [$inst findITerm SCD] $net
    set wire [expr {$wire + [distance $here $place($name)]}]
    set here $place($name)
    set net [output_net $inst]
    set previous $name
  }
  move_pin [[lindex $chain_mux $k] findITerm A] $net
  set wire [expr {$wire + [distance $here [lindex $chain_end $k]]}]
  incr lockups $chain_lockups
  incr wire_total $wire
  set changes 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr changes [expr {[dict get $branch_of $from] ne [dict get $branch_of $to]}]
  }
  set branches [lsort -unique [lmap name $chain {dict get $branch_of $name}]]
  puts [format "stitch: chain %d %s to %s, %d flip-flops on %d branches, %d branch changes, %d lockups, %.0f um" \
    $k [lindex $scan_inputs $k] [lindex $scan_outputs $k] [llength $chain] [llength $branches] $changes \
    $chain_lockups [expr {$wire / double([$block getDbUnitsPerMicron])}]]
  puts "stitch: chain $k starts at [lindex $chain 0] and ends at [lindex $chain end]"
}
set lengths [lmap chain $chains {llength $chain}]
if {[llength [lsort -unique [concat {*}$chains]]] != $total} {
  error "stitch: the chains hold [llength [lsort -unique [concat {*}$chains]]] of $total flip-flops"
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
  / [tcl::mathfunc::max {*}$lengths]}]
puts [format "stitch: %d chains of %s flip-flops, spread %.2f%% (limit %.1f%%), %d lockups, %.0f um of scan links" \
  $scan_chains [join $lengths {, }] $spread $scan_balance_pct $lockups \
  [expr {$wire_total / double([$block getDbUnitsPerMicron])}]]
if {$spread > $scan_balance_pct} {
  error "stitch: chains differ by more than $scan_balance_pct%"
}

# Join the new cells' supply pins
global_connect

write_stage 3_2_stitch.odb
