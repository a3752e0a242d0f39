# Power grid analysis

set check_name $::env(CHECK_NAME)
source [file join [file dirname [info script]] grid_common.tcl]
set out [require_env GRID_OUT]
set power_mw [require_env POWER_MW]
set power_table [require_env POWER_TABLE]
set scenarios [expr {[info exists ::env(GRID_SCENARIOS)] ? $::env(GRID_SCENARIOS) : "workload"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file delete -force $out
file mkdir $out

set block [read_grid_database]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Take layer resistances from the technology LEF
# The flow's set_layer_rc values are fits for signal wires and are stored in the database, so the kit's
# sheet and cut resistances are put back before the analysis.
set channel [open $platform/lef/sg13g2_tech.lef]
set resistances {}
set layer_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      $layer setResistance $value
      dict set resistances $layer_name $value
    }
  }
}
close $channel
if {[dict size $resistances] < 12} {
  fail "read only [dict size $resistances] layer resistances from the technology LEF"
}
puts "$check_name: layer resistances from the technology LEF: $resistances"
set channel [open $out/resistance.tsv w]
dict for {layer_name value} $resistances {
  puts $channel "$layer_name\t$value"
}
close $channel

# Scale the workload's instance powers
lassign [read_instance_powers $block $power_table $power_mw $margin] powers factor
set_pdnsim_net_voltage -net VDD -voltage $supply_volts

# Find the BIST power of one macro
# Every BIST cycle is taken at the largest access energy of the BIST clock pin in the typical Liberty,
# which equals the datasheet's total typical power. BIST runs on the core clock at 100 MHz.
set bist_period_ns 10.0
set macro_lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
set channel [open $macro_lib]
set liberty [read $channel]
close $channel
set start [string first "pin(A_BIST_CLK)" $liberty]
set end [string first "bus(A_BIST_DIN)" $liberty]
if {$start < 0 || $end < $start} {
  fail "no A_BIST_CLK pin in $macro_lib"
}
set energies [regexp -all -inline {rise_power\("scalar"\)\{\s*values \(([0-9.]+)\)} \
  [string range $liberty $start $end]]
set access_pj 0.0
foreach {match value} $energies {
  set access_pj [expr {max($access_pj, $value)}]
}
if {![regexp {\ncell_leakage_power\s*:\s*([0-9.]+)\s*;} $liberty -> leakage_nw] || $access_pj <= 0.0} {
  fail "no BIST access energy or leakage in $macro_lib"
}
set bist_mw [expr {$access_pj / $bist_period_ns + $leakage_nw * 1e-6}]
puts "$check_name: BIST macro power [format %.3f $bist_mw] mW ([format %.2f $access_pj] pJ an access at\
  $bist_period_ns ns, [format %.0f $leakage_nw] nW leakage), [format %.2f [expr {$bist_mw / $supply_volts}]] mA"

# Write the grid's geometry for the reports
set channel [open $out/geometry.tsv w]
foreach net_name $supply_nets {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        puts $channel [join [list via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$via getName]] "\t"]
      } else {
        puts $channel [join [list wire $net_name [[$box getTechLayer] getName] [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
      }
    }
  }
}

# Write the feeds of each net
foreach net_name $supply_nets {
  foreach {pad_name box} [write_sources $block $net_name $out/$net_name.vsrc] {
    puts $channel [join [list pad $net_name $pad_name {*}$box] "\t"]
  }
}

# Find supply wires and vias that lie on a pad pin of the other net
# Each net is analyzed alone, so a stub that ends on the other net's bus in the pad ring is a short that the
# analysis cannot see. Only shapes that leave the area inside the pad ring can reach a pad pin.
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set inside [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set pad_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }

  # Narrow the inside area to the pad's edge on the side of the core that it faces
  set box [$inst getBBox]
  set edges [list [$box xMax] [$box yMax] [$box xMin] [$box yMin]]
  set gaps [list [expr {[$core_box xMin] - [$box xMax]}] [expr {[$core_box yMin] - [$box yMax]}] \
    [expr {[$box xMin] - [$core_box xMax]}] [expr {[$box yMin] - [$core_box yMax]}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::max {*}$gaps]]
  set edge [lindex $edges $side]
  lset inside $side [expr {$side < 2 ? max([lindex $inside $side], $edge) : min([lindex $inside $side], $edge)}]

  # Collect its supply pin shapes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pad_pins [list [$inst getName] [$net getName] [$layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
lassign $inside inside_x0 inside_y0 inside_x1 inside_y1
set shorts 0
foreach net_name $supply_nets {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] >= $inside_x0 && [$box xMax] <= $inside_x1 && [$box yMin] >= $inside_y0
          && [$box yMax] <= $inside_y1} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach pin $pad_pins {
        lassign $pin inst_name pin_net layer x0 y0 x1 y1
        if {$pin_net eq $net_name || $layer ni $layers} {
          continue
        }
        set x0 [expr {max($x0, [$box xMin])}]
        set y0 [expr {max($y0, [$box yMin])}]
        set x1 [expr {min($x1, [$box xMax])}]
        set y1 [expr {min($y1, [$box yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          puts $channel [join [list short $net_name $pin_net $inst_name $layer $x0 $y0 $x1 $y1] "\t"]
          puts [format "%s: %s %s %s at (%.2f, %.2f)-(%.2f, %.2f) um lies on the %s pin of %s" $check_name \
            $net_name $layer [expr {[$box isVia] ? "via" : "wire"}] [expr {$x0 / double($dbu)}] \
            [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $pin_net $inst_name]
          incr shorts
        }
      }
    }
  }
}
puts "$check_name: [llength $pad_pins] supply pin shapes of pads checked, $shorts overlaps with the other net's grid"
puts $channel [join [list dbu $dbu] "\t"]
close $channel

# Analyze each scenario
# A BIST scenario puts banks b and b + 4 at their BIST power, times the margin, over the workload.
foreach scenario $scenarios {
  set overrides {}
  if {[regexp {^bist([0-3])$} $scenario -> bank]} {
    foreach pair_bank [list $bank [expr {$bank + 4}]] {
      set macro [$block findInst "u_core.g_bank\\\[$pair_bank\\\].u_bank.u_sram.u_macro"]
      if {$macro eq "NULL"} {
        fail "no macro for bank $pair_bank"
      }
      dict set overrides [$macro getName] [expr {$margin * $bist_mw * 1e-3}]
    }
  } elseif {$scenario ne "workload"} {
    fail "unknown scenario $scenario"
  }
  apply_instance_powers $powers $factor $overrides
  foreach net_name $supply_nets {
    puts "grid: scenario $scenario net $net_name"
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -enable_em \
      -em_outfile $out/$scenario.$net_name.em.csv -voltage_file $out/$scenario.$net_name.voltage.csv
    if {![file exists $out/$net_name.sp]} {
      # Write the network once a net
      write_pg_spice -net $net_name -vsrc $out/$net_name.vsrc $out/$net_name.sp
    }
  }
}
puts "grid: done"
