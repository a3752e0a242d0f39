# Power grid
source [file join [file dirname [info script]] settings.tcl]
load_stage 2_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strap sizes
# The grid basis is 83 mA a net (80 mW at 1.25 times, 1.2 V), 21 mA from each core supply pad. Straps
# stay under 70% of the technology's DCCURRENTDENSITY, and the mesh drop stays near 1.5 mV of the
# 10 mV that the TopMetal mesh is given.
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 5.0
set mesh_width 8.0
set mesh_pitch 100.0
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 40.0

# Connect supply pins
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Widen the mesh where each core supply pad feeds it
# Extra straps of the same net fall between the regular ones over 500 um around each pad, so the pad's
# current spreads into the mesh near the ring instead of running along it.
set feed_span 500.0
set core_box [$block getCoreArea]
foreach side {north south east west} {
  set pad [$block findInst u_pad_vdd_$side]
  set box [$pad getBBox]
  if {$side in {north south}} {
    set layer TopMetal1
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - [$core_box xMin] / double($dbu)}]
  } else {
    set layer TopMetal2
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - [$core_box yMin] / double($dbu)}]
  }
  set first [expr {$mesh_pitch * 0.5 + $mesh_pitch * floor(($centre - $feed_span / 2) / $mesh_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset $first \
    -number_of_straps [expr {int($feed_span / $mesh_pitch)}] -extend_to_core_ring
}

# Macro grid
# The macros block Metal1 to Metal4, so horizontal Metal5 straps cross their upright Metal4 supply pins
# and meet the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells $sram_name -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# Build the grid
pdngen

set core_box [$block getCoreArea]
# Join each core supply pad to its ring
# pdngen leaves some pads short of their ring: where the stub runs on the ring's own layer it stops 2 um
# away, and some stubs are not made at all. Each pad gets a stub across both rings, on the layer that crosses
# its side of the ring, with TopVia2 cuts onto its own ring only.
set tech [ord::get_db_tech]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set swire [lindex [$net getSWires] 0]
  set stub_via ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1"
          && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2" && [$box getDX] == 8000 && [$box getDY] == 8000} {
        set stub_via [$box getBlockVia]
      }
    }
  }
  if {$stub_via eq ""} {
    error "grid: no 8 um TopVia2 on $net_name to copy"
  }
  foreach side {west north east south} {
    set across [expr {$side in {north south}}]
    set stub_layer [expr {$across ? "TopMetal1" : "TopMetal2"}]
    set ring_layer [expr {$across ? "TopMetal2" : "TopMetal1"}]
    set pad_box [[$block findInst u_pad_[string tolower $net_name]_$side] getBBox]

    # Find this side's ring segment
    set ring ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $ring_layer} {
          continue
        }
        switch $side {
          west {set outside [expr {[$box getDY] > 1000 * $dbu && [$box xMax] <= [$core_box xMin]}]}
          east {set outside [expr {[$box getDY] > 1000 * $dbu && [$box xMin] >= [$core_box xMax]}]}
          north {set outside [expr {[$box getDX] > 1000 * $dbu && [$box yMin] >= [$core_box yMax]}]}
          south {set outside [expr {[$box getDX] > 1000 * $dbu && [$box yMax] <= [$core_box yMin]}]}
        }
        if {$outside} {
          set ring $box
        }
      }
    }
    if {$ring eq ""} {
      error "grid: no $net_name ring on the $side side"
    }

    # Run from the pad pin across the ring
    switch $side {
      west {lassign [list [expr {[$pad_box xMax] - 3 * $dbu}] [$ring xMax]] low high}
      east {lassign [list [$ring xMin] [expr {[$pad_box xMin] + 3 * $dbu}]] low high}
      north {lassign [list [$ring yMin] [expr {[$pad_box yMin] + 3 * $dbu}]] low high}
      south {lassign [list [expr {[$pad_box yMax] - 3 * $dbu}] [$ring yMax]] low high}
    }
    set pad_centre [expr {$across ? ([$pad_box xMin] + [$pad_box xMax]) / 2 : ([$pad_box yMin] + [$pad_box yMax]) / 2}]

    # Slide the stub along the pad pin until it clears the other net and its own, narrowing it if needed
    # The pad pin is 70 um wide, and the other net's straps and stubs can cross its span. A 5 um clearance
    # beside the stub covers the wide-metal spacing of the top layers; its ends stop on the pad and the ring.
    # A strap of the stub's own net that runs beside it on its layer, where both cross the ring, either stays
    # 5 um clear of it or joins it, and the joined shape is under 30 um across, the widest that the top metals
    # allow without slits (Slt.c). Two straps 17 um apart with a 16 um stub between them would make one plate
    # 33 um across once the gaps are closed.
    set side_x [expr {$across ? 5 * $dbu : 0}]
    set side_y [expr {$across ? 0 : 5 * $dbu}]
    set centre ""
    foreach width {16 12 8} {
      set half [expr {round($width * $dbu / 2)}]
      set reach [expr {35 - $width / 2}]
      for {set step 0} {$step <= 2 * $reach && $centre eq ""} {incr step} {
        set offset [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
        set middle [expr {$pad_centre + $offset * $dbu}]
        if {$across} {
          set stub [list [expr {$middle - $half}] $low [expr {$middle + $half}] $high]
        } else {
          set stub [list $low [expr {$middle - $half}] $high [expr {$middle + $half}]]
        }
        lassign $stub x0 y0 x1 y1
        set clear 1
        foreach wire [$other getSWires] {
          foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $stub_layer && [$box xMax] > $x0 - $side_x
                && [$box xMin] < $x1 + $side_x && [$box yMax] > $y0 - $side_y && [$box yMin] < $y1 + $side_y} {
              set clear 0
            }
          }
        }
        lassign [expr {$across ? [list $x0 $x1] : [list $y0 $y1]}] joined_low joined_high
        foreach wire [$net getSWires] {
          foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $stub_layer} {
              continue
            }
            if {$across} {
              lassign [list [$box xMin] [$box xMax] $x0 $x1] box_low box_high stub_low stub_high
              set beside [expr {[$box getDY] > [$box getDX] && [$box yMax] > $y0 && [$box yMin] < $y1}]
            } else {
              lassign [list [$box yMin] [$box yMax] $y0 $y1] box_low box_high stub_low stub_high
              set beside [expr {[$box getDX] > [$box getDY] && [$box xMax] > $x0 && [$box xMin] < $x1}]
            }
            if {!$beside || $box_high < $stub_low - 5 * $dbu || $box_low > $stub_high + 5 * $dbu} {
              continue
            }
            if {$box_high < $stub_low || $box_low > $stub_high} {
              set clear 0
            } else {
              set joined_low [expr {min($joined_low, $box_low)}]
              set joined_high [expr {max($joined_high, $box_high)}]
            }
          }
        }
        if {$joined_high - $joined_low >= 30 * $dbu} {
          set clear 0
        }
        if {$clear} {
          set centre $middle
        }
      }
      if {$centre ne ""} {
        break
      }
    }
    if {$centre eq ""} {
      error "grid: no room for the $net_name stub on the $side side clear of [$other getName] and of its own straps"
    }
    odb::dbSBox_create $swire [$tech findLayer $stub_layer] $x0 $y0 $x1 $y1 STRIPE

    # Drop cuts where the stub crosses its own ring
    set along [expr {$width >= 16 ? [list -4000 4000] : [list 0]}]
    if {$across} {
      set via_x [lmap shift $along {expr {$centre + $shift}}]
      set ring_middle [expr {([$ring yMin] + [$ring yMax]) / 2}]
      set via_y [list [expr {$ring_middle - 5000}] [expr {$ring_middle + 5000}]]
    } else {
      set ring_middle [expr {([$ring xMin] + [$ring xMax]) / 2}]
      set via_x [list [expr {$ring_middle - 5000}] [expr {$ring_middle + 5000}]]
      set via_y [lmap shift $along {expr {$centre + $shift}}]
    }
    foreach x $via_x {
      foreach y $via_y {
        odb::dbSBox_create $swire $stub_via $x $y STRIPE
      }
    }
    puts [format "grid: %s pad on the %s side joined its ring at %.1f um, %d um wide" $net_name $side \
      [expr {$centre / double($dbu)}] $width]

    # Join the pad pin on the ring's layer too where nothing of the other net lies between
    # The pad's pin shapes on the two top layers meet only inside the pad, which a grid analysis does not see.
    switch $side {
      west {set direct [list [expr {[$pad_box xMax] - 3 * $dbu}] $y0 [$ring xMin] $y1]}
      east {set direct [list [$ring xMax] $y0 [expr {[$pad_box xMin] + 3 * $dbu}] $y1]}
      north {set direct [list $x0 [$ring yMax] $x1 [expr {[$pad_box yMin] + 3 * $dbu}]]}
      south {set direct [list $x0 [expr {[$pad_box yMax] - 3 * $dbu}] $x1 [$ring yMin]]}
    }
    lassign $direct dx0 dy0 dx1 dy1
    set clear 1
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $ring_layer && [$box xMax] > $dx0 - 5 * $dbu
            && [$box xMin] < $dx1 + 5 * $dbu && [$box yMax] > $dy0 - 5 * $dbu && [$box yMin] < $dy1 + 5 * $dbu} {
          set clear 0
        }
      }
    }
    if {$clear} {
      odb::dbSBox_create $swire [$tech findLayer $ring_layer] $dx0 $dy0 $dx1 $dy1 STRIPE
      puts "grid: $net_name pad on the $side side also joined on $ring_layer"
    }
  }
}

# Join the core supply pads at their own pins
source [file join [file dirname [info script]] pad_joins.tcl]

# Check the grid of each supply net
# Cells are not placed yet, so only the grid itself and the fixed pads and macros are judged here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_stage 2_3_grid.odb
