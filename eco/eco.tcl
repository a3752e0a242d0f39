# Revision 1.1 change
# The edit step changes the 1.0 final database's netlist and places the new cells. The route step routes the
# changed nets, repairs and extracts them, fills the rows and writes the final views. Make judges the edited
# netlist by equivalence between the two.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $flow_dir antenna_rounds.tcl]
source [file join $flow_dir routed_checks.tcl]
set step $::env(ECO_STEP)
set reports $out/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_master sg13g2_antennanp

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Make a cell and connect it
# The connections are pin and net pairs. The cell stays unplaced until place_in_fill gives it a site.
proc add_cell {master name connections} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: could not make $name"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: could not make net $name"
  }
  return $net
}

proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}

# Collect the filler runs of every row
# A run is a stretch of abutting fillers in one row. Each run holds its row's y, its ends, the orientation and
# its fillers in order.
proc filler_runs {} {
  global fillers
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x width inst
      if {[llength $run] && [lindex $run 2] == $x} {
        lset run 2 [expr {$x + $width}]
        lset run 4 end+1 $inst
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $y $x [expr {$x + $width}] [$inst getOrient] [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

# Place a cell on filler sites near a point
# The fillers under the nearest run that is wide enough give way, so that no placed cell moves. The cell
# takes the site of the run nearest the point, and the rows are filled again after routing.
proc place_in_fill {cell x y} {
  global runs
  set master [$cell getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[$master getSite] getWidth]
  set best ""
  set best_cost 0
  set index 0
  foreach run $runs {
    lassign $run row_y x0 x1
    if {$x1 - $x0 >= $width} {
      set left [expr {$x - $width / 2}]
      set left [expr {$x0 + round(double($left - $x0) / $site) * $site}]
      set left [expr {max($x0, min($x1 - $width, $left))}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $left]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no filler run holds [$cell getName]"
  }
  lassign $best index left
  lassign [lindex $runs $index] row_y x0 x1 orient cells
  set right [expr {$left + $width}]
  set kept {}
  foreach filler $cells {
    lassign [$filler getLocation] filler_x
    if {$filler_x < $right && $filler_x + [[$filler getMaster] getWidth] > $left} {
      odb::dbInst_destroy $filler
    } else {
      lappend kept $filler
    }
  }
  $cell setOrient $orient
  $cell setLocation $left $row_y
  $cell setPlacementStatus PLACED

  # Split the run around the cell
  set pieces {}
  if {$left > $x0} {
    lappend pieces [list $row_y $x0 $left $orient [lmap filler $kept {
      expr {[lindex [$filler getLocation] 0] < $left ? $filler : [continue]}}]]
  }
  if {$right < $x1} {
    lappend pieces [list $row_y $right $x1 $orient [lmap filler $kept {
      expr {[lindex [$filler getLocation] 0] >= $right ? $filler : [continue]}}]]
  }
  set runs [lreplace $runs $index $index {*}$pieces]
  return [expr {$best_cost / 1000.0}]
}

# Put a diode beside a gate input
proc add_diode {inst pin name} {
  global diode_master
  set diode [add_cell $diode_master $name [list A [pin_net $inst $pin]]]
  place_in_fill $diode {*}[pin_xy $inst $pin]
  return $diode
}

# Edit the netlist
# The route step makes the same edit again in the router's own session, because the incremental router follows
# only the changes made after it starts, and then checks that it wrote the netlist that passed equivalence.
if {$step in {edit route}} {
  read_db $::env(ECO_START)
  read_libraries
  set_layer_models
  set block [ord::get_db_block]
  if {$step eq "route"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -start_incremental
  }
  set known [known_cells]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set runs [filler_runs]
  puts "eco: [llength $runs] filler runs in [dict size $known] cells of the 1.0 database"
  set placed {}

  # Find the scan multiplexers and the interlock pad
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match {g_ch_pad*.g_scan.u_scan_mux} [$inst getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 4} {
    error "eco: found [llength $muxes] scan multiplexers, not 4"
  }
  set ilock_pad [find_inst u_pad_ilock_n]
  set ilock_core [pin_net $ilock_pad p2c]
  puts "eco: interlock pad net [$ilock_core getName], [llength [$ilock_core getITerms]] pins"

  # Branch the interlock off the pad net
  # The buffer stands beside the 1.0 load nearest the pad, so that the 1.0 interlock path gains one pin and
  # almost no wire.
  set ilock_scan [add_net scan_ilock_n]
  set root [add_cell sg13g2_buf_4 u_scan_ilock [list A $ilock_core X $ilock_scan]]
  set nearest ""
  foreach pin [$ilock_core getITerms] {
    if {[$pin isInputSignal] && [$pin getInst] ne $root} {
      set nearest [$pin getInst]
    }
  }
  lappend placed [list $root [place_in_fill $root {*}[pin_xy $nearest A]]]

  # Gate each scan output with the interlock
  foreach mux $muxes {
    set prefix [string range [$mux getName] 0 end-[string length u_scan_mux]]
    set chain [pin_net $mux A1]
    set gated [add_net ${prefix}scan_gated]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $gated
    set gate [add_cell sg13g2_and2_1 ${prefix}u_scan_gate [list A $chain B $ilock_scan X $gated]]
    lappend placed [list $gate [place_in_fill $gate {*}[pin_xy $mux A1]]]
    puts "eco: [$gate getName] between [$chain getName] and [$mux getName]/A1"
  }

  # Decode the ID read
  # id_read is high in the cycle in which rdata_q takes the register read word of address 0x4000.
  set address {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend address [find_net "u_core.bus_addr\\\[$bit\\\]"]
  }
  set register_read [pin_net [find_inst u_core.u_regs.register_read_q_reg] Q]
  set regs u_core.u_regs
  set zeros {}
  foreach {group bits master} {0 {0 1 2 3} sg13g2_nor4_1 1 {4 5 6 7} sg13g2_nor4_1 2 {8 9 10 11} sg13g2_nor4_1
      3 {12 13 15} sg13g2_nor3_1} {
    set net [add_net $regs.id_zero_$group]
    set connections [list Y $net]
    foreach bit $bits pin [lrange {A B C D} 0 [llength $bits]-1] {
      lappend connections $pin [lindex $address $bit]
    }
    lappend zeros [add_cell $master $regs.u_id_zero_$group $connections] $net
  }
  set id_address [add_net $regs.id_address]
  set and4 [add_cell sg13g2_and4_1 $regs.u_id_address [list A [lindex $zeros 1] B [lindex $zeros 3] \
    C [lindex $zeros 5] D [lindex $zeros 7] X $id_address]]
  set id_read [add_net $regs.id_read]
  set and3 [add_cell sg13g2_and3_1 $regs.u_id_read [list A $id_address B [lindex $address 14] \
    C $register_read X $id_read]]

  # Change bits 0 and 1 of the read data
  # ID_VALUE goes from 0x42480001 to 0x42480002: bit 0 is cleared and bit 1 set when id_read is high.
  set bit_cells {}
  foreach bit {0 1} master {sg13g2_nor2b_1 sg13g2_or2_1} {
    set flop [find_inst "$regs.rdata_q\\\[$bit\\\]_reg"]
    set old [pin_net $flop D]
    set new [add_net $regs.rdata_next_$bit]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new
    if {$bit == 0} {
      set cell [add_cell $master $regs.u_id_bit_$bit [list A $id_read B_N $old Y $new]]
    } else {
      set cell [add_cell $master $regs.u_id_bit_$bit [list A $old B $id_read X $new]]
    }
    lappend placed [list $cell [place_in_fill $cell {*}[pin_xy $flop D]]]
    lappend bit_cells $cell
  }

  # Place the decode beside the address registers
  # The 1.0 address and read nets then gain only a short wire: one trial that put the decode beside rdata_q
  # left addr_q[1] 8 fF over its 0.3 pF on the extraction. Only id_read runs to the two read data bits.
  foreach {cell net} $zeros {
    set x 0
    set y 0
    set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    foreach pin $inputs {
      set driver [lindex [lmap load [[$pin getNet] getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0]
      lassign [$driver getAvgXY] found driver_x driver_y
      set x [expr {$x + $driver_x / [llength $inputs]}]
      set y [expr {$y + $driver_y / [llength $inputs]}]
    }
    lappend placed [list $cell [place_in_fill $cell [expr {int($x)}] [expr {int($y)}]]]
  }
  lappend placed [list $and3 [place_in_fill $and3 {*}[pin_xy [find_inst u_core.u_regs.register_read_q_reg] Q]]]
  lappend placed [list $and4 [place_in_fill $and4 {*}[pin_xy $and3 A]]]

  # Buffer the interlock branches
  # Only the interlock net and the new cells may change here: every 1.0 cell and every other net is held, so
  # the repair neither resizes nor buffers the 1.0 design.
  set_dont_use $dont_use
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {$net ne $ilock_scan}]
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[dict exists $known [$inst getName]] && [[$inst getMaster] getName] ni $fillers}]
  }
  estimate_parasitics -placement
  set before [known_cells]
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1500
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach cell [new_instances $before] {
    lassign [$cell getLocation] x y
    set half [expr {[[$cell getMaster] getWidth] / 2}]
    lappend placed [list $cell [place_in_fill $cell [expr {$x + $half}] $y]]
    puts "eco: interlock buffer [$cell getName] ([[$cell getMaster] getName])"
  }

  # Protect the gate inputs of the long interlock nets
  # The branches run up to 3 mm on Metal2 to Metal5, above which no signal may go, so a diode beside each
  # input is the only cure for a long top segment.
  set index 0
  set interlock_nets [list $ilock_scan]
  foreach cell [new_instances $before] {
    lappend interlock_nets [pin_net $cell X]
  }
  foreach net $interlock_nets {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend placed [list [add_diode [$pin getInst] [[$pin getMTerm] getName] eco_antenna_$index] 0]
        incr index
      }
    }
  }

  # Protect the two gates of the stricter antenna reading
  # Both nets were just over the ratio of 200 at their gates in 1.0.
  foreach {name pin} {u_core.u_channel.g_slice\\\[48\\\].u_slice._45_ A1
      u_core.u_channel.g_side\\\[2\\\].theta\\\[8\\\]_reg D} {
    lappend placed [list [add_diode [find_inst $name] $pin eco_antenna_$index] 0]
    incr index
  }

  # Report the new cells
  set report [open $reports/eco_cells.txt w]
  foreach entry $placed {
    lassign $entry cell distance
    lassign [$cell getLocation] x y
    puts $report [format "%-44s %-16s %9.2f %9.2f %s" [$cell getName] [[$cell getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$cell getOrient]]
  }
  close $report
  puts "eco: [llength $placed] cells added, listed in $reports/eco_cells.txt"

  # Check that no 1.0 cell changed
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts "eco: [$inst getName] changed from [dict get $masters $name] to [[$inst getMaster] getName]"
      incr changed
    }
  }
  if {$changed} {
    error "eco: $changed cells of 1.0 changed"
  }
  check_placement -verbose

  # Drop the wires of the changed nets
  set touched [dict create]
  foreach cell [new_instances $known] {
    foreach pin [$cell getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $touched] nets dropped"
  if {$step eq "edit"} {
    write_stage 6_1_edit.odb
    write_verilog $out/6_1_edit.v
  }
}

if {$step eq "route"} {
  write_verilog $out/6_2_route_edit.v
  if {[exec cat $out/6_2_route_edit.v] ne [exec cat $out/6_1_edit.v]} {
    error "eco: the route step's edit differs from the netlist that passed equivalence"
  }
  puts "eco: the edit repeats the netlist that passed equivalence"

  # Route the changed nets
  # The layer adjustments are those of the 1.0 flow.
  set_thread_count $route_threads
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

  # Repair the antennas that the new routes break
  set violations [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco: $violations nets in antenna violation after routing"
  if {$violations > 0} {
    repair_antenna_rounds $reports eco_antenna $violations
  }

  # Fill the rows again
  filler_placement $fillers
  if {[catch {check_fillers $block} count]} {
    error "eco: $count"
  }
  puts "eco: $count filler cells"
  check_placement -verbose
  global_connect
  if {[catch check_channel_pads problem]} {
    error "eco: $problem"
  }

  # Write the views
  write_stage 6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
}

if {$step eq "extract"} {
  # Extract the routed wires
  # Extraction drops the router's patches from the database, so this session writes nothing but the SPEF.
  # The kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast one times
  # 0.88, the spread that the sign-off applies.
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

if {$step eq "time"} {
  # Time one mode on the extracted wires
  set mode $::env(ECO_MODE)
  load_stage 6_final.odb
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
    puts $channel [format "%s %s setup WNS %s ns, TNS %s ns, hold WNS %s ns" $mode $corner \
      [format %.3f [sta::worst_slack -corner $corner -max]] \
      [format %.3f [sta::total_negative_slack -corner $corner -max]] \
      [format %.3f [sta::worst_slack -corner $corner -min]]]
  }
  lassign [electrical_misses $reports/eco_electrical_$mode.rpt] slews caps ports
  puts $channel "$mode slew misses $slews, capacitance misses $caps, port misses left out $ports"
  close $channel
  puts [exec cat $report]
  set setup [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

  # Report the changed paths
  set paths $reports/eco_paths_$mode.txt
  if {$mode eq "shift"} {
    report_checks -from [get_ports ilock_n] -through [get_pins {g_ch_pad*.g_scan.u_scan_gate/B}] \
      -group_path_count 4 -endpoint_path_count 4 -unique_paths_to_endpoint -corner slow -digits 3 > $paths
    report_checks -from [get_ports ilock_n] -through [get_pins {g_ch_pad*.g_scan.u_scan_gate/B}] \
      -group_path_count 4 -endpoint_path_count 4 -unique_paths_to_endpoint -path_delay min -corner fast \
      -digits 3 >> $paths
    report_checks -through [get_pins {g_ch_pad*.g_scan.u_scan_gate/A}] -corner slow -digits 3 >> $paths
  } else {
    report_checks -to [get_pins {u_core.u_regs.rdata_q[0]_reg/D u_core.u_regs.rdata_q[1]_reg/D}] -corner slow \
      -group_path_count 2 -endpoint_path_count 2 -digits 3 > $paths
    report_checks -from [get_ports ilock_n] -corner slow -digits 3 >> $paths
  }

  # Stop on a miss
  # The change may not leave a negative slack or a pin over its slew or capacitance limit in any mode.
  if {$setup < 0.0 || $hold < 0.0 || $slews > 0 || $caps > 0} {
    error "eco: $mode misses a limit, see $report"
  }
}

if {$step eq "paths"} {
  # Report the interlock paths of shift mode at one corner
  # The session reads the sign-off's parasitics and only the corner's own views, and keeps its Liberty copies
  # in a folder of its own.
  set corner $::env(ECO_CORNER)
  set short [lindex [split $corner _] 0]
  dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $platform/lib/${sram_name}_typ_1p20V_25C.lib]
  set corner_libs [dict create $short [dict get $corner_libs $short]]
  read_db $out/6_final.odb
  set out $out/paths_$short
  file mkdir $out
  read_libraries
  set_layer_models
  set ::clock_tree_built 1
  read_constraints shift
  read_spef $::env(ECO_SPEF_DIR)/$corner.spef
  set gates [get_pins {g_ch_pad*.g_scan.u_scan_gate/B}]
  set paths $reports/eco_shift_paths_$short.txt
  report_checks -from [get_ports ilock_n] -through $gates -group_path_count 4 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 3 > $paths
  report_checks -from [get_ports ilock_n] -through $gates -group_path_count 4 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -path_delay min -format end -digits 3 >> $paths
  report_checks -from [get_ports ilock_n] -through $gates -digits 3 >> $paths
  puts [exec cat $paths]
}
