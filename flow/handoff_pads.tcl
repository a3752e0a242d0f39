# Pad ring, keep-out and scan chains
set database $::env(PADS_DB)
set listing $::env(PADS_OUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Note the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
lappend lines [list die {*}[box_microns $die]]
lappend lines [list core {*}[box_microns $core]]

# Find the keep-out
# It is the hard blockage whose corner is the core's south-west corner.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  error "pads: expected one hard blockage at the core's south-west corner, found [llength $keepouts]"
}
lappend lines [list keepout {*}[box_microns [lindex $keepouts 0]]]

# List every pad with its bond pad
# Corners and fillers are spacers and carry no pin.
proc side_of {box} {
  global die
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set gaps [dict create west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "pads: no bond pad IO_BOND_[$inst getName]"
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} {
    error "pads: the bond pad of [$inst getName] is on no net"
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
    error "pads: [$inst getName] and its bond pad are on different nets"
  }
  switch [$net getSigType] {
    POWER {set direction supply}
    GROUND {set direction ground}
    default {
      set port [$block findBTerm [$net getName]]
      if {$port eq "NULL"} {
        error "pads: net [$net getName] of [$inst getName] has no port"
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
    }
  }
  lappend lines [list pad [side_of [$inst getBBox]] [$inst getName] [$master getName] [$net getName] $direction \
    {*}[centre [$inst getBBox]] {*}[centre [$bond getBBox]]]
  lappend pads $inst
}
puts "pads: [llength $pads] pads with bond pads"

# Trace the scan chains
# A chain runs from an input pad through buffers, scan flip-flops and lockup latches to the test_mode mux
# in front of an output pad. The reset and interlock pads reach such muxes directly and carry no chain.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [regexp {^sg13g2_dl[lh]r?q?_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set test_mode_pad NULL
foreach pin [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] isPad]} {
    set test_mode_pad [$pin getInst]
  }
}

# A chain passes the interlock gate in front of its scan mux as it passes a buffer, if the gate's other input
# is ilock_n.
set ilock_pad [$block findInst u_pad_ilock_n]

proc chain_loads {net} {
  global test_mode_pad ilock_pad
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[string match *.g_scan.u_scan_gate [$inst getName]] && $pin_name eq "A" \
          && [driver_of [[$inst findITerm B] getNet]] eq $ilock_pad} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {([string match sg13g2_sdf* $master] && $pin_name eq "SCD") || ([is_latch $inst] && $pin_name eq "D")} {
        lappend loads [list chain $pin]
      } elseif {[string match sg13g2_mux2_* $master] && $pin_name eq "A1" \
          && [driver_of [[$inst findITerm S] getNet]] eq $test_mode_pad} {
        lappend loads [list end $pin]
      }
    }
  }
  return $loads
}

foreach inst $pads {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set input [[[$inst findITerm pad] getNet] getName]
  set loads [chain_loads [[$inst findITerm p2c] getNet]]
  if {[lsearch -index 0 $loads chain] < 0} {
    continue
  }
  set flops 0
  set lockups 0
  while {1} {
    if {[llength $loads] != 1} {
      error "pads: the scan chain from $input forks or breaks after $flops flip-flops"
    }
    lassign [lindex $loads 0] kind pin
    set cell [$pin getInst]
    if {$kind eq "end"} {
      break
    }
    if {[is_latch $cell]} {
      incr lockups
    } else {
      incr flops
    }
    set loads [chain_loads [[$cell findITerm Q] getNet]]
  }
  set output ""
  foreach pad $pads {
    set c2p [$pad findITerm c2p]
    if {$c2p ne "NULL" && [driver_of [$c2p getNet]] eq $cell} {
      set output [[[$pad findITerm pad] getNet] getName]
    }
  }
  if {$output eq ""} {
    error "pads: the scan chain from $input ends at [$cell getName], which drives no output pad"
  }
  lappend lines [list chain $input $output $flops $lockups]
  puts "pads: scan chain $input to $output, $flops flip-flops, $lockups lockups"
}

# Write the listing
# The last line marks a complete listing.
set channel [open $listing w]
foreach line $lines {
  puts $channel [join $line \t]
}
puts $channel end
close $channel
puts "pads: wrote $listing"
