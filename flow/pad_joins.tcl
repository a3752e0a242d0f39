# Core supply pad joins
# The pad stubs end 3 um inside each core supply pad. There the pads carry the VSS bus on TopMetal1
# (2 to 20 um from the core edge), with the VDD bus behind it (TopMetal1 22 to 40 um, TopMetal2 23.5 to
# 38.5 um, 7.5 um in from both ends of the pad). So every VDD stub end on TopMetal1 touched the VSS bus,
# and no VDD stub reached its own pin. Each VDD stub is cut back to the pad edge, and each VDD pad is joined
# on TopMetal2 across the VDD bus. The VSS stubs end on the VSS bus and stay.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set vdd_swire [lindex [$vdd getSWires] 0]

# Map a span across the pad (from its core edge) and along it to a box
proc pad_box {pad_box side depth_low depth_high along_low along_high} {
  lassign [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] x0 y0 x1 y1
  switch $side {
    north {return [list $along_low [expr {$y0 + $depth_low}] $along_high [expr {$y0 + $depth_high}]]}
    south {return [list $along_low [expr {$y1 - $depth_high}] $along_high [expr {$y1 - $depth_low}]]}
    west {return [list [expr {$x1 - $depth_high}] $along_low [expr {$x1 - $depth_low}] $along_high]}
    east {return [list [expr {$x0 + $depth_low}] $along_low [expr {$x0 + $depth_high}] $along_high]}
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Take out the north and south VDD stubs
# On those sides the VDD join below runs on TopMetal2 straight from the ring, so the grid stage's TopMetal1
# stub and its cuts only add a notch to the straps beside it (TM1.b).
set core [$block getCoreArea]
foreach side {north south} {
  set pad [[$block findInst u_pad_vdd_$side] getBBox]
  set stub ""
  foreach wire [$vdd getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top1 && [$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
          && ($side eq "north" ? [$box yMin] > [$core yMax] : [$box yMax] < [$core yMin])} {
        set stub [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  if {$stub eq ""} {
    error "pads: no VDD stub on TopMetal1 at the $side pad"
  }
  foreach wire [$vdd getSWires] {
    foreach box [$wire getWires] {
      lassign $stub x0 y0 x1 y1
      if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbSBox_destroy $box
      }
    }
  }
  puts "pads: VDD stub on the $side side taken out"
}

# Thin out abutting stub cuts
# The grid stage put two 8 um TopVia2 arrays side by side across each 16 um stub, and the cuts where they
# meet break TV2.a and TV2.b. One array of each abutting pair is removed.
set removed 0
foreach net [list $vdd $vss] {
  set arrays {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1"} {
        lappend arrays $box
      }
    }
  }
  set kept {}
  foreach box $arrays {
    set rect [list [expr {[$box xMin] - 1100}] [expr {[$box yMin] - 1100}] [expr {[$box xMax] + 1100}] \
      [expr {[$box yMax] + 1100}]]
    set clash 0
    foreach other $kept {
      if {[overlaps $rect $other]} {
        set clash 1
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "pads: $removed abutting TopVia2 arrays removed"

set pin_low [expr {round(7.5 * $dbu)}]
set pin_high [expr {round(72.5 * $dbu)}]
set joins 0
foreach side {west north east south} {
  set pad [[$block findInst u_pad_vdd_$side] getBBox]
  set pad_rect [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
  set along_start [expr {$side in {north south} ? [$pad xMin] : [$pad yMin]}]

  # Cut the VDD stubs back to the pad edge
  set stubs {}
  foreach wire [$vdd getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![overlaps $rect $pad_rect]} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      switch $side {
        north {set y1 [$pad yMin]}
        south {set y0 [$pad yMax]}
        west {set x0 [$pad xMax]}
        east {set x1 [$pad xMin]}
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
      lappend stubs [list [$layer getName] $x0 $y0 $x1 $y1]
    }
  }

  # Find where the join starts
  # On the west and east sides the VDD stub runs on TopMetal2 up to the pad. On the north and south sides
  # the VDD ring is the outer TopMetal2 ring, so the join runs from it.
  set along ""
  set depth_start 0
  foreach stub $stubs {
    lassign $stub layer x0 y0 x1 y1
    if {$side in {west east} && $layer eq "TopMetal2"} {
      set along [list $y0 $y1]
    }
  }
  if {$side in {north south}} {
    set along [list [$pad xMin] [$pad xMax]]
    set core [$block getCoreArea]
    set ring_edge ""
    foreach wire [$vdd getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top2 || [$box getDX] < 1000 * $dbu} {
          continue
        }
        if {$side eq "north" && [$box yMin] >= [$core yMax]} {
          set ring_edge [expr {[$pad yMin] - [$box yMax]}]
        }
        if {$side eq "south" && [$box yMax] <= [$core yMin]} {
          set ring_edge [expr {[$box yMin] - [$pad yMax]}]
        }
      }
    }
    if {$ring_edge eq ""} {
      error "pads: no VDD ring on TopMetal2 on the $side side"
    }
    set depth_start [expr {$ring_edge + round(-0.5 * $dbu)}]
  }
  if {$along eq ""} {
    error "pads: no VDD stub at the $side pad"
  }

  # Keep the join within the pad's TopMetal2 pin, 5 um clear of VSS on TopMetal2
  lassign $along low high
  set low [expr {max($low, $along_start + $pin_low)}]
  set high [expr {min($high, $along_start + $pin_high)}]
  set depth_low [expr {$side in {north south} ? -$depth_start - round(1.0 * $dbu) : -round(1.0 * $dbu)}]
  set depth_high [expr {round(38.5 * $dbu)}]
  set span [pad_box $pad $side $depth_low $depth_high $low $high]
  set clearance [expr {5 * $dbu}]
  set free [list [list $low $high]]
  foreach wire [$vss getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top2} {
        continue
      }
      set rect [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      if {![overlaps $rect $span]} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      lassign [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}] cut_low cut_high
      set pieces {}
      foreach piece $free {
        lassign $piece piece_low piece_high
        if {$cut_low > $piece_low} {
          lappend pieces [list $piece_low [expr {min($piece_high, $cut_low)}]]
        }
        if {$cut_high < $piece_high} {
          lappend pieces [list [expr {max($piece_low, $cut_high)}] $piece_high]
        }
      }
      set free $pieces
    }
  }
  set best ""
  foreach piece $free {
    if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $piece
    }
  }
  if {$best eq "" || [lindex $best 1] - [lindex $best 0] < 4 * $dbu} {
    error "pads: no room for a VDD join at the $side pad clear of VSS"
  }
  lassign $best low high
  set middle [expr {($low + $high) / 2}]
  set half [expr {min(($high - $low) / 2, 8 * $dbu)}]
  set join [pad_box $pad $side $depth_low $depth_high [expr {$middle - $half}] [expr {$middle + $half}]]
  odb::dbSBox_create $vdd_swire $top2 {*}$join STRIPE
  incr joins
  puts [format "pads: VDD pad on the %s side joined on TopMetal2 at (%.2f %.2f %.2f %.2f)" $side \
    {*}[lmap value $join {expr {$value / double($dbu)}}]]
}
puts "pads: $joins VDD pads joined"

# Close narrow gaps between supply shapes of one net
# A stub or join that lands less than the layer's minimum space beside a shape of its own net breaks TM1.b or
# TM2.b, so such a gap is filled along the length that both shapes share. The grid stage keeps each stub 5 um
# clear of its own net's straps or joined to them, so at this outline nothing is filled; the log gives the count.
set filled 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer_name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $layer_name]
    set space [$layer getSpacing]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set fills {}
    foreach a $boxes {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set y_low [expr {max($ay0, $by0)}]
        set y_high [expr {min($ay1, $by1)}]
        set x_low [expr {max($ax0, $bx0)}]
        set x_high [expr {min($ax1, $bx1)}]
        if {$y_high > $y_low && $bx0 > $ax1 && $bx0 - $ax1 < $space} {
          lappend fills [list $ax1 $y_low $bx0 $y_high]
        } elseif {$x_high > $x_low && $by0 > $ay1 && $by0 - $ay1 < $space} {
          lappend fills [list $x_low $ay1 $x_high $by0]
        }
      }
    }
    if {[llength $fills]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach fill [lsort -unique $fills] {
        odb::dbSBox_create $swire $layer {*}$fill STRIPE
        incr filled
        puts [format "pads: %s gap on %s filled at (%.2f %.2f %.2f %.2f)" $net_name $layer_name \
          {*}[lmap value $fill {expr {$value / double($dbu)}}]]
      }
    }
  }
}
puts "pads: $filled narrow gaps filled"
