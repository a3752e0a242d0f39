# Grid report analysis

# Analyze the workload and the BIST pairs as the power checks do
source [file join [file dirname [info script]] grid_analyze.tcl]

# Read the keep-out size from the flow settings
set channel [open [file join [file dirname [info script]] .. flow settings.tcl]]
set settings [read $channel]
close $channel
if {![regexp {\nset keepout_side ([0-9.]+)} $settings -> keepout_side]} {
  fail "no keepout_side in flow/settings.tcl"
}
set side [expr {round($keepout_side * $dbu)}]
set keepout [list [$core_box xMin] [$core_box yMin] [expr {[$core_box xMin] + $side}] [expr {[$core_box yMin] + $side}]]

# Record the die, core, keep-out, macros and pads
set channel [open $out/objects.tsv w]
puts $channel [join [list die [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] "\t"]
puts $channel [join [list core [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] "\t"]
puts $channel [join [list keepout {*}$keepout] "\t"]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    incr macros
  } elseif {[$master isPad]} {
    set kind pad
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $channel [join [list $kind [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax]] "\t"]
}
close $channel
if {$macros != 8} {
  fail "found $macros macros, expected 8"
}

# Put all eight macros at their BIST power
# The sequencer tests two banks at a time, so this case bounds every pair at once.
set overrides {}
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [$block findInst "u_core.g_bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
  if {$macro eq "NULL"} {
    fail "no macro for bank $bank"
  }
  dict set overrides [$macro getName] [expr {$margin * $bist_mw * 1e-3}]
}
apply_instance_powers $powers $factor $overrides
foreach net_name $supply_nets {
  puts "grid: scenario bist_all net $net_name"
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -enable_em -em_outfile $out/bist_all.$net_name.em.csv
}

# Run the top straps through the keep-out
# This grid exists only in this session. Each strap that stops at the keep-out is carried across it to its
# other piece or else to the ring, with TopVia2 cuts on the ring and where the carried straps cross, so that
# the workload shows what the keep-out costs.
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set reach 3000
set joined 0
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set crossing_via ""
  set pieces {}
  set rings {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" && [$box getDX] == 8000
            && [$box getDY] == 8000} {
          set crossing_via $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer in {TopMetal1 TopMetal2} && [$box getWireShapeType] eq "STRIPE"} {
        lappend pieces $shape
      } elseif {[$box getWireShapeType] eq "RING"} {
        lappend rings $shape
      }
    }
  }
  if {$crossing_via eq ""} {
    fail "no 8 um TopVia2 on $net_name to copy"
  }

  # Find the ring segments south and west of the core
  set south_ring ""
  set west_ring ""
  foreach ring $rings {
    lassign $ring layer x0 y0 x1 y1
    if {$layer eq "TopMetal2" && $y1 <= [$core_box yMin]} {
      set south_ring $ring
    } elseif {$layer eq "TopMetal1" && $x1 <= [$core_box xMin]} {
      set west_ring $ring
    }
  }
  if {$south_ring eq "" || $west_ring eq ""} {
    fail "no south or west ring of $net_name"
  }

  # Carry each cut strap across
  set vertical {}
  set horizontal {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    if {$layer eq "TopMetal1" && $x0 >= $keep_x0 && $x1 <= $keep_x1 && abs($y0 - $keep_y1) <= $reach} {
      set low [lindex $south_ring 2]
      set ring_cut 1
      foreach other $pieces {
        lassign $other other_layer u0 v0 u1 v1
        if {$other_layer eq $layer && $u0 == $x0 && $u1 == $x1 && $v1 <= $keep_y0 && $v1 > $low} {
          set low $v1
          set ring_cut 0
        }
      }
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $low $x1 $y0 STRIPE
      if {$ring_cut} {
        lassign $south_ring ring_layer r0 s0 r1 s1
        odb::dbSBox_create $swire $crossing_via [expr {($x0 + $x1) / 2}] [expr {($s0 + $s1) / 2}] STRIPE
      }
      lappend vertical [list $x0 $x1]
      incr joined
    } elseif {$layer eq "TopMetal2" && $y0 >= $keep_y0 && $y1 <= $keep_y1 && abs($x0 - $keep_x1) <= $reach} {
      set low [lindex $west_ring 1]
      set ring_cut 1
      foreach other $pieces {
        lassign $other other_layer u0 v0 u1 v1
        if {$other_layer eq $layer && $v0 == $y0 && $v1 == $y1 && $u1 <= $keep_x0 && $u1 > $low} {
          set low $u1
          set ring_cut 0
        }
      }
      odb::dbSBox_create $swire [$tech findLayer $layer] $low $y0 $x0 $y1 STRIPE
      if {$ring_cut} {
        lassign $west_ring ring_layer r0 s0 r1 s1
        odb::dbSBox_create $swire $crossing_via [expr {($r0 + $r1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      }
      lappend horizontal [list $y0 $y1]
      incr joined
    }
  }
  foreach columns $vertical {
    lassign $columns x0 x1
    foreach rows $horizontal {
      lassign $rows y0 y1
      odb::dbSBox_create $swire $crossing_via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
  }
}
if {$joined == 0} {
  fail "no strap ends at the keep-out"
}
puts "grid-report: $joined straps carried across the keep-out"

# Analyze the workload on the grid without the keep-out
file mkdir $out/open
apply_instance_powers $powers $factor
foreach net_name $supply_nets {
  puts "grid: scenario open net $net_name"
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -enable_em -em_outfile $out/open/workload.$net_name.em.csv
  if {[catch {write_pg_spice -net $net_name -vsrc $out/$net_name.vsrc $out/open/$net_name.sp} message]} {
    puts "grid: write_pg_spice on $net_name stopped after the network: $message"
  }
}
puts "grid-report: done"
