# Revision 2.1 change
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $flow_dir routed_checks.tcl]
set step $::env(ECO_STEP)
set reports $out/reports
file mkdir $reports

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin of a net nearest to a point
proc net_xy {net point} {
  set best ""
  foreach pin [$net getITerms] {
    set xy [pin_xy $pin]
    if {$best eq "" || [distance $xy $point] < [distance $best $point]} {
      set best $xy
    }
  }
  return $best
}

proc driver_xy {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [pin_xy $pin]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Count a net's loads as the fanout limit counts them
# Antenna diodes carry no fanout load.
set fanout_limit $spare_tie_fanout
proc loads {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Setup slack at a net's driver, on the placed wires' estimate
proc driver_slack {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      if {$sta_pin ne "NULL"} {
        return [get_property $sta_pin slack_max]
      }
    }
  }
  return 0.0
}

# Pick the copy of a point nearest to a place
# A function often sits on several nets, a buffered copy or an inverted one. Only copies of the true
# polarity with room for one more load under the kit's fanout limit are taken, and of those the nearest whose
# driver keeps 3 ns of setup slack on the placed wires' estimate, or else the one with the most. A trial that
# took the nearest copy of select_status, driven by a nor2_1 with 1.8 ns of slack, slowed it by 2.5 ns with the
# new wire and load.
set slack_margin 3.0
proc point_net {name point} {
  global points fanout_limit slack_margin
  set best ""
  foreach candidate $points($name) {
    lassign $candidate net_name polarity
    if {!$polarity} {
      continue
    }
    set net [find_net $net_name]
    if {[loads $net] >= $fanout_limit} {
      continue
    }
    set xy [net_xy $net $point]
    set slack [driver_slack $net]
    set rank [list [expr {$slack >= $slack_margin ? 0 : 1}] \
      [expr {$slack >= $slack_margin ? [distance $xy $point] : -$slack}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 2] \
        || ([lindex $rank 0] == [lindex $best 2] && [lindex $rank 1] < [lindex $best 3])} {
      set best [list $net [distance $xy $point] {*}$rank]
    }
  }
  if {$best eq ""} {
    error "eco: no net with room for a load carries $name"
  }
  set net [lindex $best 0]
  puts [format "eco: %s on %s, %.1f um away, %d loads, driver slack %.3f ns" $name [$net getName] \
    [um [lindex $best 1]] [loads $net] [driver_slack $net]]
  return $net
}

# Collect the free spare cells
# A spare is free while each of its inputs is on a tie cell and no output is connected.
proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      continue
    }
    set free 1
    foreach pin [$inst getITerms] {
      if {[$pin isSpecial] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {[$pin isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          set free 0
        }
      } elseif {$net eq "NULL"} {
        set free 0
      } else {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
        if {$driver ne "sg13g2_tielo"} {
          set free 0
        }
      }
    }
    if {$free} {
      dict lappend spares $master [list $inst $group]
    }
  }
  return $spares
}

# Take the free spare of a kind nearest to a point
proc take_spare {master point} {
  global spares
  if {![dict exists $spares $master]} {
    error "eco: no free $master"
  }
  set best ""
  set index 0
  foreach entry [dict get $spares $master] {
    set d [distance [inst_xy [lindex $entry 0]] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $index $d]
    }
    incr index
  }
  lassign $best index d
  set entry [lindex [dict get $spares $master] $index]
  dict set spares $master [lreplace [dict get $spares $master] $index $index]
  return [lindex $entry 0]
}

# Move a pin to a net
# Both the pin's old net and its new one lose their wires later.
proc attach {inst pin net} {
  global touched
  global held
  set term [$inst findITerm $pin]
  set old [$term getNet]
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      dict set held [$changed getName] $changed
      $changed setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set touched [$net getName] $net
}

# Wire one spare gate
# The connections are pin and net pairs, the output's net is made here, and the place is the point that the
# gate serves. Returns the output net.
proc spare_gate {master name place connections output} {
  global used block
  set inst [take_spare $master $place]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  set net [odb::dbNet_create $block $name]
  attach $inst $output $net
  lappend used [list $inst $name [distance [inst_xy $inst] $place]]
  return $net
}

# Read the netlist points
# The points come from eco/find_points.py, which finds each by its function on the 2.0 netlist.
source $::env(ECO_POINTS)

# Edit the netlist
# The route step makes the same edit again in the router's own session, because the incremental router follows
# only the changes made after it starts, and then checks that it wrote the netlist that passed equivalence.
if {$step in {plan edit route}} {
  read_db $::env(ECO_START)
  read_libraries
  set_layer_models
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  if {$step eq "route"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -start_incremental
  }
  set spares [free_spares]
  set free 0
  dict for {master entries} $spares {
    incr free [llength $entries]
  }
  puts "eco: $free free spare cells"
  set touched [dict create]
  set held [dict create]
  set used {}

  # Find the registers and pins
  set burst_start [find_inst u_core.u_seq.burst_start_reg]
  set trig_enable_reg [find_inst u_core.u_regs.trig_enable_q_reg]
  set reject_reg [find_inst u_core.u_regs.reject_q_reg]
  set status_bit [find_inst "u_core.u_regs.rdata_q\\\[10\\\]_reg"]
  set id_bit [find_inst "u_core.u_regs.rdata_q\\\[0\\\]_reg"]
  set status_next [pin_net $status_bit D]
  set id_next [pin_net $id_bit D]

  # Place the flag beside the trigger logic
  # Its set term joins the trigger edge, TRIG_EN and the burst start, and its clear term the error clear, so
  # the group nearest the middle of those four takes the flag and its gates.
  set anchor [centre [list [pin_xy [$burst_start findITerm D]] [pin_xy [$trig_enable_reg findITerm Q]] \
    [driver_xy [point_net trig_edge [pin_xy [$burst_start findITerm D]]]] \
    [driver_xy [point_net err_clear [pin_xy [$reject_reg findITerm D]]]]]]
  set trig_edge [point_net trig_edge $anchor]
  set err_clear [point_net err_clear $anchor]
  set trig_enable [point_net trig_enable $anchor]
  set burst_go [point_net burst_go $anchor]
  puts [format "eco: flag anchor at %.1f %.1f um" [um [lindex $anchor 0]] [um [lindex $anchor 1]]]

  # Build the flag
  # next = (trig_edge & TRIG_EN & ~burst_go) | (flag & ~err_clear)
  set flag [take_spare sg13g2_dfrbp_1 $anchor]
  $flag setDoNotTouch 0
  set flag_place [inst_xy $flag]
  set flag_qn [odb::dbNet_create $block u_core.u_regs.trig_missed_qn]
  attach $flag Q_N $flag_qn
  set edge_n [spare_gate sg13g2_nand2_1 u_core.u_regs.trig_edge_enabled_n $flag_place \
    [list A $trig_edge B $trig_enable] Y]
  set missed [spare_gate sg13g2_nor2_1 u_core.u_regs.trig_missed $flag_place [list A $edge_n B $burst_go] Y]
  set kept [spare_gate sg13g2_nor2_1 u_core.u_regs.trig_missed_kept $flag_place [list A $flag_qn B $err_clear] Y]
  set next [spare_gate sg13g2_or2_1 u_core.u_regs.trig_missed_next $flag_place [list A $missed B $kept] X]
  attach $flag D $next
  lappend used [list $flag u_core.u_regs.trig_missed_qn [distance $flag_place $anchor]]

  # Clock and reset the flag
  # The clock comes from a leaf of the ungated core clock, found from the flip-flops whose tree root is that of
  # REJECT's register, and the reset from the nearest register of the same reset root. Of the leaves with a sink
  # within 50 um of the nearest one's, the flag takes the one that the clock reaches first on an estimate of the
  # placed wires, which is best for hold at its D pin, where the trigger logic arrives after three gates.
  proc tree_root {net} {
    while 1 {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        return [$net getName]
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
        return [$net getName]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set clock_root [tree_root [pin_net $reject_reg CLK]]
  set reset_root [tree_root [pin_net $reject_reg RESET_B]]
  set clock_leaf ""
  set reset_net ""
  set clock_roots [dict create]
  set leaves [dict create]
  set reset_roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_core.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" \
        || [$inst findITerm RESET_B] eq "NULL" || $inst eq $flag} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$clock eq "NULL" || $reset eq "NULL"} {
      continue
    }
    if {![dict exists $clock_roots [$clock getName]]} {
      dict set clock_roots [$clock getName] [tree_root $clock]
    }
    if {![dict exists $reset_roots [$reset getName]]} {
      dict set reset_roots [$reset getName] [tree_root $reset]
    }
    set d [distance [pin_xy [$inst findITerm CLK]] $flag_place]
    if {[dict get $clock_roots [$clock getName]] eq $clock_root && [loads $clock] < $fanout_limit} {
      set leaf_name [$clock getName]
      if {![dict exists $leaves $leaf_name] || $d < [lindex [dict get $leaves $leaf_name] 1]} {
        dict set leaves $leaf_name [list $clock $d [$inst getName]]
      }
    }
    set d [distance [pin_xy [$inst findITerm RESET_B]] $flag_place]
    if {[dict get $reset_roots [$reset getName]] eq $reset_root && [loads $reset] < $fanout_limit \
        && ($reset_net eq "" || $d < [lindex $reset_net 1])} {
      set reset_net [list $reset $d [$inst getName]]
    }
  }
  set nearest [tcl::mathfunc::min {*}[lmap entry [dict values $leaves] {lindex $entry 1}]]
  foreach entry [dict values $leaves] {
    lassign $entry clock d sink
    if {$d > $nearest + 50000} {
      continue
    }
    set arrival [get_property [sta::find_pin "$sink/CLK"] arrival_min_rise]
    puts [format "eco: leaf %s, %.1f um, earliest arrival %.3f ns" [$clock getName] [um $d] $arrival]
    if {$clock_leaf eq "" || $arrival < [lindex $clock_leaf 3]} {
      set clock_leaf [list $clock $d $sink $arrival]
    }
  }
  attach $flag CLK [lindex $clock_leaf 0]
  attach $flag RESET_B [lindex $reset_net 0]
  puts [format "eco: flag clock %s (root %s) beside %s, %.1f um" [[lindex $clock_leaf 0] getName] $clock_root \
    [lindex $clock_leaf 2] [um [lindex $clock_leaf 1]]]
  puts [format "eco: flag reset %s (root %s) beside %s, %.1f um" [[lindex $reset_net 0] getName] $reset_root \
    [lindex $reset_net 2] [um [lindex $reset_net 1]]]

  # Read the flag in STATUS bit 10
  # rdata_q takes read_word when register_read_q is high, and bit 10 of the STATUS word is 0 in 2.0, so an OR of
  # the old next value with select_status & register_read_q & flag gives the new one. The address decode sits
  # beside the trigger logic, 500 um from the read registers, and its select nets carry the read path's slack,
  # so the term is formed beside the flag, where a select gains the shortest wire, and one new net carries it to
  # the read registers. A trial that took the select to the read registers slowed rdata_q[0] by 1.5 ns. The
  # spare mux with its A1 input left on the tie gives ~S & A0.
  set flag_q [odb::dbNet_create $block u_core.u_regs.trig_missed_q]
  attach $flag Q $flag_q
  set status_read_n [spare_gate sg13g2_nand2_1 u_core.u_regs.status_read_n $flag_place \
    [list A [point_net select_status $flag_place] B [point_net register_read $flag_place]] Y]
  set status_flag [spare_gate sg13g2_mux2_1 u_core.u_regs.status_trig_missed $flag_place \
    [list S $status_read_n A0 $flag_q] X]
  set place [pin_xy [$status_bit findITerm D]]
  set status_new [spare_gate sg13g2_or2_1 u_core.u_regs.rdata_next_10 $place [list A $status_next B $status_flag] X]
  attach $status_bit D $status_new

  # Set bit 0 of the ID read
  # ID goes from 0x42480002 to 0x42480003, and bit 0 of the ID word is 0 in 2.0. The next value of rdata_q[0] is
  # a NAND of a load term, which carries the element phase on the chip's slowest path, and a hold term, which
  # carries the register's own output. The new term enters on the hold side as hold & ~(select_id &
  # register_read_q), since a 0 on either input of the NAND gives a 1. The AND is formed beside the flag, as the
  # STATUS term is, and a spare mux with A1 on its tie gives the hold term's ~S & A0.
  set id_driver [[lindex [lmap pin [$id_next getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
  if {![string match sg13g2_nand2_* [[$id_driver getMaster] getName]]} {
    error "eco: the next value of rdata_q\[0\] comes from [[$id_driver getMaster] getName], not a NAND2"
  }
  set id_q [pin_net $id_bit Q]
  set hold_pin ""
  foreach pin [$id_driver getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach source [[$pin getNet] getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $id_q} {
          set hold_pin $pin
        }
      }
    }
  }
  if {$hold_pin eq ""} {
    error "eco: no input of [$id_driver getName] holds rdata_q\[0\]"
  }
  set hold [$hold_pin getNet]
  set id_read [spare_gate sg13g2_and2_1 u_core.u_regs.id_read $flag_place \
    [list A [point_net select_id $flag_place] B [point_net register_read $flag_place]] X]
  set place [pin_xy $hold_pin]
  set id_hold [spare_gate sg13g2_mux2_1 u_core.u_regs.rdata_hold_0 $place [list S $id_read A0 $hold] X]
  attach $id_driver [[$hold_pin getMTerm] getName] $id_hold
  puts "eco: rdata_q\[0\] takes the ID term on [$id_driver getName]/[[$hold_pin getMTerm] getName], net [$hold getName]"
}

# Split the net of the stricter antenna reading
# On 2.0's stream that reading marks one gate input, at the box below, at a cumulative ratio of 200.47 against
# 200: a 463 um Metal3 run reaches the gate before Metal5 joins it to its driver. A spare buf_4 cuts the run.
# Its group is the one that splits the net most evenly, weighing each side's wire by the gate area it charges
# (the buffer's input has 0.3146 um2, the gate's 0.4836 um2).
set antenna_box {663.60 923.02 664.24 925.50}
if {$step in {plan edit route}} {
  lassign [lmap value $antenna_box {expr {round($value * 1000)}}] x0 y0 x1 y1
  set gate_pins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
        continue
      }
      set box [$pin getBBox]
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend gate_pins $pin
      }
    }
  }
  if {[llength $gate_pins] != 1} {
    error "eco: [llength $gate_pins] gate inputs under the antenna box, not 1"
  }
  set gate_pin [lindex $gate_pins 0]
  set antenna_net [$gate_pin getNet]
  set gate_xy [pin_xy $gate_pin]
  set driver [driver_xy $antenna_net]
  set best ""
  foreach entry [dict get $spares sg13g2_buf_4] {
    set xy [inst_xy [lindex $entry 0]]
    set cost [expr {max([distance $driver $xy] / 0.3146, [distance $xy $gate_xy] / 0.4836)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $xy $cost]
    }
  }
  set gate_inst [$gate_pin getInst]
  set split [spare_gate sg13g2_buf_4 [$antenna_net getName]_split [lindex $best 0] [list A $antenna_net] X]
  attach $gate_inst [[$gate_pin getMTerm] getName] $split
  set buffer [lindex [lindex $used end] 0]
  puts [format "eco: antenna net %s split by %s at %.1f %.1f um, %.1f um from the driver and %.1f um from %s/%s" \
    [$antenna_net getName] [$buffer getName] {*}[lmap v [inst_xy $buffer] {um $v}] \
    [um [distance $driver [inst_xy $buffer]]] [um [distance [inst_xy $buffer] $gate_xy]] [$gate_inst getName] \
    [[$gate_pin getMTerm] getName]]

  # Report the spares in use
  set report [open $reports/eco_spares.txt w]
  foreach entry $used {
    lassign $entry inst net d
    puts $report [format "%-24s %-16s %9.2f %9.2f %8.1f %s" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap v [inst_xy $inst] {um $v}] [um $d] $net]
    $inst setDoNotTouch 1
  }
  close $report
  puts "eco: [llength $used] spare cells in use, listed in $reports/eco_spares.txt"
  puts [exec cat $reports/eco_spares.txt]

  # Give each emptied tie a load again
  # A tie cell whose every load went to the change takes one input of a free spare of its group from a tie
  # that serves two or more. A tie left without a net reads as a removed cell in the netlist, where it keeps
  # no connection.
  set used_names [lmap entry $used {[lindex $entry 0] getName}]
  dict for {name net} $touched {
    if {![string match spare_*_low_* $name] || [loads $net] > 0} {
      continue
    }
    regexp {^spare_(\d+)_} $name -> group
    set moved ""
    foreach inst [$block getInsts] {
      if {$moved ne "" || ![string match spare_${group}_* [$inst getName]] || [lsearch -exact $used_names [$inst getName]] >= 0} {
        continue
      }
      foreach pin [$inst getITerms] {
        set source [$pin getNet]
        if {$moved eq "" && [$pin isInputSignal] && $source ne "NULL" && $source ne $net \
            && [string match spare_${group}_low_* [$source getName]] && [loads $source] >= 2} {
          $inst setDoNotTouch 0
          attach $inst [[$pin getMTerm] getName] $net
          $inst setDoNotTouch 1
          set moved "[$inst getName]/[[$pin getMTerm] getName] from [$source getName]"
        }
      }
    }
    if {$moved eq ""} {
      error "eco: tie net $name serves no input, and no free input of group $group can move to it"
    }
    puts "eco: tie net $name serves no input, and takes $moved"
  }
  dict for {name net} $held {
    $net setDoNotTouch 1
  }

  # Check that no cell was added, removed, moved or resized
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      puts "eco: $name was added"
      incr changed
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "eco: $name changed"
      incr changed
    }
  }
  set removed [expr {[dict size $before] - [llength [$block getInsts]] + $changed}]
  if {$removed} {
    puts "eco: $removed cells removed"
    incr changed $removed
  }
  if {$changed} {
    error "eco: $changed cells of 2.0 changed"
  }

  # List the nets that change
  set report [open $reports/eco_nets.txt w]
  set over {}
  dict for {name net} $touched {
    puts $report "$name [llength [$net getITerms]] pins, [loads $net] loads"
    if {[loads $net] > $fanout_limit} {
      lappend over $name
    }
  }
  close $report
  if {[llength $over]} {
    error "eco: [llength $over] nets over the fanout limit of $fanout_limit: $over"
  }
  puts "eco: [dict size $touched] nets change, listed in $reports/eco_nets.txt"
  if {$step eq "edit"} {
    write_db $out/6_1_edit.odb
    write_verilog $out/6_1_edit.v
  }
}

# Route the changed nets
# Only the nets whose pins changed lose their wires. No repair runs, because each adds cells.
if {$step eq "route"} {
  write_verilog $out/6_2_route_edit.v
  if {[exec cat $out/6_2_route_edit.v] ne [exec cat $out/6_1_edit.v]} {
    error "eco: the route step's edit differs from the netlist that passed equivalence"
  }
  puts "eco: the edit repeats the netlist that passed equivalence"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $touched] nets dropped"
  set_thread_count $route_threads
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set violations [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco: $violations nets in antenna violation after routing"
  if {$violations > 0} {
    error "eco: $violations nets in antenna violation, and no diode may be added"
  }
  global_connect
  if {[catch check_channel_pads problem]} {
    error "eco: $problem"
  }
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
}

# Extract the routed wires
# The kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast one times 0.88, the
# spread that the sign-off applies.
if {$step eq "extract"} {
  read_db $out/6_final.odb
  set_thread_count $threads
  source [file join $flow_dir rename_nets.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/6_final_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/6_final_fast.spef
}

# Time one mode on the extracted wires
if {$step eq "time"} {
  set mode $::env(ECO_MODE)
  read_db $out/6_final.odb
  read_libraries
  set_layer_models
  set_thread_count 2
  source [file join $flow_dir rename_nets.tcl]
  set ::clock_tree_built 1
  read_constraints $mode
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final_$corner.spef
  }
  set report $reports/eco_timing_$mode.txt
  set channel [open $report w]
  foreach corner {slow fast} {
    puts $channel [format "%s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  lassign [electrical_misses $reports/eco_electrical_$mode.rpt] slews caps ports
  puts $channel "$mode slew misses $slews, capacitance misses $caps, port misses left out $ports"
  close $channel
  puts [exec cat $report]

  # Report the flag's paths
  set paths $reports/eco_paths_$mode.txt
  set flag [get_cells -of_objects [get_pins -of_objects [get_nets u_core.u_regs.trig_missed_qn] -filter "direction == output"]]
  report_checks -to [get_pins -of_objects $flag -filter "direction == input"] -corner slow -digits 3 \
    -group_path_count 3 -format full_clock_expanded > $paths
  report_checks -to [get_pins -of_objects $flag -filter "direction == input"] -corner fast -path_delay min -digits 3 \
    -group_path_count 3 -format full_clock_expanded >> $paths
  report_checks -from $flag -corner slow -digits 3 -group_path_count 2 >> $paths
  report_checks -from $flag -corner fast -path_delay min -digits 3 -group_path_count 2 >> $paths
  report_checks -to [get_pins {u_core.u_regs.rdata_q[0]_reg/D u_core.u_regs.rdata_q[10]_reg/D}] -corner slow \
    -group_path_count 2 -endpoint_path_count 1 -digits 3 >> $paths
  report_checks -through [get_pins -of_objects [get_nets {u_core.bank_host_data[160]_split}]] -corner slow \
    -digits 3 >> $paths
  set setup [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  if {$setup < 0.0 || $hold < 0.0 || $slews > 0 || $caps > 0} {
    error "eco: $mode misses a limit, see $report"
  }
}
