# Repair on the routed wires
# The functional step repairs slew, capacitance, setup and hold in func. The shift step then repairs the scan
# paths' hold, which only shift mode times. Both run after the antenna repair, so that the last extraction of
# the functional step sees the wires that ship but for the shift step's hold buffers.
source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir antenna_rounds.tcl]
source [file join $flow_dir routed_checks.tcl]
set step $::env(ECO_STEP)
lassign [dict get {func {5_3_antenna.odb 5_4_eco.odb} shift {5_4_eco.odb 5_5_hold.odb}} $step] from to
load_stage $from
set_thread_count $route_threads
set ::clock_tree_built 1
read_constraints $step
set_dont_use $dont_use
set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Rename nets that share an instance's name
source [file join $flow_dir rename_nets.tcl]

# Extract the routed wires in a session of its own
# Extraction drops the router's patches from the database, so it reads a copy that is then thrown away. The
# kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast one times 0.88,
# the spread that the sign-off applies.
proc extract_routed {database prefix} {
  global flow_dir platform
  set spef [dict create slow ${prefix}_slow.spef fast ${prefix}_fast.spef]
  set extract [open ${prefix}_extract.tcl w]
  puts $extract "read_db $database"
  puts $extract "source [file join $flow_dir rename_nets.tcl]"
  puts $extract "define_process_corner -ext_model_index 0 X"
  puts $extract "extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules"
  puts $extract "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $extract "write_spef [dict get $spef slow]"
  puts $extract "adjust_rc -cc_factor 0.88 -gndc_factor 0.88"
  puts $extract "write_spef [dict get $spef fast]"
  close $extract
  exec openroad -no_init -exit ${prefix}_extract.tcl > ${prefix}_extract.log 2>@1
  return $spef
}

# Size up the drivers of the misses that buffering left, and of the pins near their limits
# In its second and third rounds on one build, repair_design left 37 bank read registers (sg13g2_sdfrbpq_1) up to
# 24% over their 0.3 pF on the extraction and changed none of them. The driver of each pin that is over, or within
# 10% of, its slew or capacitance limit takes the next drive strength of its own family that is not barred: the
# rerouting of later rounds took one such register from under its limit to 9% over it on one build. The report
# lists the pins nearest their limits, met or not; if every pin that it lists is within the margin, the list may
# have been cut short, and the step stops.
set size_up_margin_pct 10.0
set size_up_listed 2000
proc size_up_misses {report} {
  global dont_use size_up_margin_pct size_up_listed
  report_check_types -max_slew -max_capacitance -max_count $size_up_listed -digits 3 -no_line_splits > $report
  set channel [open $report]
  set drivers [dict create]
  set listed 0
  set near 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> name limit value]} {
      continue
    }
    incr listed
    if {$value < $limit * (1.0 - $size_up_margin_pct / 100.0) || [string match */pad $name]} {
      continue
    }
    incr near
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
    }
  }
  close $channel
  if {$listed == 0 || $near >= $listed} {
    error "eco: $near of $listed listed pins are within $size_up_margin_pct% of their limits in $report"
  }
  set resized 0
  set split 0
  dict for {name driver_pin} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> family size]} {
      continue
    }
    set was $master
    foreach bigger {2 4 8 16} {
      set candidate $family$bigger
      if {$bigger <= $size || ![llength [get_lib_cells -quiet */$candidate]]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
      incr resized
      break
    }
    if {[get_property [get_cells $name] ref_name] eq $was} {
      incr split [split_wire [sta::sta_to_db_pin [get_pins $driver_pin]] $split]
    }
  }
  return [list $resized $split]
}

# Split the wire of a driver that has no larger size
# On one build an a22oi_1, the largest of its family, drove one load 640 um away and stayed 0.2% over the slow
# corner's slew limit after four rounds: repair_design costs a net from placement, where the routed detour is not
# seen, and sizing had nothing left. Such a net gets a 4x buffer halfway between the driver and the centre of its
# loads, which takes all the loads; the round's detailed placement legalises it and the router joins it. Nets that
# are held, clock nets and nets to a port are left alone. Returns 1 if a buffer went in.
proc split_wire {driver index} {
  global step round
  set block [ord::get_db_block]
  set net [$driver getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  set x 0.0
  set y 0.0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  if {![llength $loads]} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {int(($driver_x + $x / [llength $loads]) / 2)}]
  set y [expr {int(($driver_y + $y / [llength $loads]) / 2)}]
  set name eco_split_${step}_${round}_$index
  buffer_loads $net $loads [[ord::get_db] findMaster sg13g2_buf_4] $name $x $y
  puts "eco: [$net getName] from [[$driver getInst] getName] split by $name at\
    [format {%.2f %.2f} [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] um"
  return 1
}

# Repair in rounds until the extraction is clean
# Each round extracts the routed wires, repairs what they break, and routes the changes. A round's new nets
# are costed from placement, so the next round's extraction can still find a miss on them. The last round
# only measures.
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round == 1} {
    set database $out/$from
  } else {
    set database $out/${to}_round$round.odb
    write_db $database
  }
  set spef [extract_routed $database $out/${to}_round$round]

  # Read the parasitics over a placement estimate
  # New and changed nets then take the placement estimate, where they otherwise get no wire at all, and the
  # repair once hung 1x buffers on 600 fF of routed wire. The fillers go first, since the estimate must see no
  # later change to the netlist before the repair starts.
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  lassign [electrical_misses $reports/eco_electrical_$step$round.rpt] slews caps ports
  puts [format "eco: round %d extraction: setup %s ns, hold %s ns, %d slew and %d capacitance pins over, pads and %d port misses left out" \
    $round [sta::format_time $setup 3] [sta::format_time $hold 3] $slews $caps $ports]
  if {$step eq "func"} {
    set clean [expr {$slews == 0 && $caps == 0 && $hold >= 0.0 && $setup >= 0.0}]
  } else {
    set clean [expr {$hold >= 0.0}]
  }
  # Ship the database that the extraction measured
  # The round's database, written before the fillers came out, is the one whose wires were extracted. Filling
  # the rows again in this session placed no filler at all on one build (DPL-0001, 0 instances), since no
  # detailed placement had run since remove_fillers, and the stage wrote a database with empty sites, which
  # broke the NWell notch rule (NW.b) at 5,053 places.
  if {$round > 1 && $clean} {
    set measured $database
    break
  }
  if {$round == $rounds} {
    puts "eco: $rounds rounds used, the last extraction's misses stay"
    set measured $database
    break
  }

  # Note each cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set known [known_cells]

  # Repair the step
  # Setup repair neither removes buffers nor swaps pins here. Either leaves a routed net whose wire misses a pin,
  # and the incremental router then stops with GRT-0703, as it did in the first round of one trial.
  # Long wires of the clock tree's upper levels reach leaf flops directly where the legalizer moved a buffer
  # away from its cluster. The 1x and 2x buffers are kept out, since their delay grows fastest with the wire
  # that a net really has. Shift mode keeps the functional bound on the asynchronous inputs, as in the tree's
  # repair.
  set_dont_use [concat $dont_use sg13g2_buf_1 sg13g2_buf_2]
  if {$step eq "func"} {
    repair_clock_nets
    repair_design -slew_margin 5 -cap_margin 5
    lassign [size_up_misses $reports/eco_size_up_$step$round.rpt] resized split
    puts "eco: round $round, $resized drivers sized up, $split wires split"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 5
  } else {
    set_max_delay 16.0 -ignore_clock_latency -from [get_ports {trig ilock_n}] \
      -to [get_pins {u_core.u_trig_sync.stage1_reg/D u_core.u_ilock_sync.stage1_reg/D}]

    # The scan links from the channel output registers run on their pad nets, which are held so that no cell
    # comes between a register and its pad. Held, they left eight links up to 0.061 ns short of hold at the
    # fast corner in one build, since the side branches clock the output registers before the slices' other
    # registers. Hold repair puts its delay cells before the loads that miss, so the nets are freed for it,
    # and the stage stops unless every channel pad is still driven by its register, or by its scan
    # multiplexer with the register on the functional input.
    unset_dont_touch [get_nets ch_out_core*]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 5
    set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
    if {[catch check_channel_pads problem]} {
      error "eco: $problem"
    }
  }

  # Legalize the new and changed cells alone
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: round $round, [llength $changed] cells added or changed"

  # Drop the wires of every net that touches a new, changed or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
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
  puts "eco: round $round, wires of [dict size $touched] nets dropped"
  global_route -end_incremental

  # Route the changes
  detailed_route -output_drc $reports/eco_drc_$step$round.rpt -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect

  # Repair the antennas that the new routes break
  set violations [with_antenna_margin {check_antennas -report_file $reports/eco_antenna_$step$round.rpt}]
  puts "eco: round $round, $violations nets in antenna violation"
  if {$violations > 0} {
    repair_antenna_rounds $reports eco_antenna_$step$round $violations
    set_dont_touch [get_nets {ch_out* stat_* spi_miso}]
  }
}

if {[info exists measured]} {
  file copy -force $measured $out/$to
  puts "eco: wrote $out/$to, the database of the last extraction"
} else {
  write_stage $to
}
