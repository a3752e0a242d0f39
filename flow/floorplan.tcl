# Floorplan
source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_libraries
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design bhangradrum
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die around the core
# The margin holds the seal ring, the bond pads, the pad cells and the core ring. The die is a whole
# number of microns, so that the 1 um pad fillers close every side, and the core corner sits on the
# 0.48 um site pitch in x and the 3.78 um row pitch in y.
set seal_margin 70.0
set bond_depth 70.0
set pad_depth 180.0
set ring_gap 60.0
set die_side [expr {ceil($core_side + 2 * ($seal_margin + $bond_depth + $pad_depth + $ring_gap))}]
set half_margin [expr {($die_side - $core_side) / 2}]
set core_x [expr {round(floor($half_margin / 0.48) * 48) / 100.0}]
set core_y [expr {round(floor($half_margin / 3.78) * 378) / 100.0}]
puts [format "floorplan: die %.2f um, core %.2f um at (%.2f, %.2f)" $die_side $core_side $core_x $core_y]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_models

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_margin + $bond_depth}]

# Find a pad by the port it drives, or a supply pad by its name
proc find_pad {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set pad [$block findInst u_pad_$name]
    if {$pad eq "NULL"} {
      error "floorplan: no pad for $name"
    }
    return $pad
  }
  foreach pin [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  error "floorplan: port $name reaches no pad"
}

# Place pads evenly along one stretch of a side
proc place_side_pads {row names start end} {
  set pitch [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set pad [find_pad $name]
    set width [expr {[[$pad getMaster] getWidth] / double($::dbu)}]
    set location [expr {round($start + ($index + 0.5) * $pitch - $width / 2)}]
    place_pad -row $row -location $location [$pad getName]
    incr index
  }
}

# Place the pads of each side
# Pads spread over the core's own span, so that every channel pad faces the core edge where its slice
# stands. Only the first I/O supply pair of the west and south sides stands beside the keep-out.
set row_start [expr {$seal_margin + $bond_depth + $pad_depth}]
foreach {side row low} [list west IO_WEST $core_y north IO_NORTH $core_x east IO_EAST $core_y south IO_SOUTH $core_x] {
  set names [dict get $pad_order $side]
  set high [expr {$low + $core_side}]
  if {$side in {west south}} {
    set keepout_end [expr {$low + $keepout_side}]
    place_side_pads $row [lrange $names 0 1] $row_start $keepout_end
    place_side_pads $row [lrange $names 2 end] $keepout_end $high
  } else {
    place_side_pads $row $names $low $high
  }
}

# Close the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 {u_pad_* g_ch_pad*} -offset [list 5.0 [expr {-$bond_depth}]]
remove_io_rows

# Macro geometry
set macro_master [[ord::get_db] findMaster $sram_name]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set edge_band 120.0
set channel_height 120.0
set halo 20.0
set centre_height [expr {$core_side - 2 * $edge_band - 4 * $macro_height - 2 * $channel_height}]

# Push the east column against the east slices
# The west band must clear the keep-out, while the east band only holds the slices, so the spine between the
# columns takes what the east band leaves. The lane's wires to both channels run up and down the spine.
set column_x [expr {$keepout_side + 25.0}]
set east_band 150.0
set spine_width [expr {$core_side - $column_x - $east_band - 2 * $macro_width}]
if {$centre_height < 2 * $channel_height || $spine_width < 200.0} {
  error "floorplan: the macros do not fit a core of $core_side um (centre band $centre_height um, spine $spine_width um)"
}
puts [format "floorplan: channels %.1f um, centre band %.1f um, spine %.1f um, west band %.1f um, east band %.1f um" \
  $channel_height $centre_height $spine_width $column_x $east_band]

# Rows from the south edge, in core coordinates
# Rows 2 and 3 stand back to back across the centre band.
set row_y(4) $edge_band
set row_y(3) [expr {$row_y(4) + $macro_height + $channel_height}]
set row_y(2) [expr {$row_y(3) + $macro_height + $centre_height}]
set row_y(1) [expr {$row_y(2) + $macro_height + $channel_height}]
set column_left(0) $column_x
set column_left(1) [expr {$column_x + $macro_width + $spine_width}]

# Snap a core coordinate to the site and row grid
proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

# Place each bank's macro
array set bank_row {}
array set bank_column {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> bank]} {
    continue
  }
  lassign [bank_place $bank] row column orient
  set bank_row($bank) $row
  set bank_column($bank) $column
  set x [expr {$core_x + [snap $column_left($column) 0.48]}]
  set y [expr {$core_y + [snap $row_y($row) 3.78]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: bank %d in row %d column %d at (%.2f, %.2f) %s" $bank $row $column $x $y $orient]
}
if {[array size bank_row] != 8} {
  error "floorplan: found [array size bank_row] bank macros, expected 8"
}

# Keep-out
# The south-west corner is reserved for a sensor, so no cell, strap or wire of any layer may enter it.
# Rows are removed there and every routing layer is obstructed. The placement blockage itself is added
# after global placement, because the placer subtracts a blockage's area from every fence region.
set keepout [list $core_x $core_y [expr {$core_x + $keepout_side}] [expr {$core_y + $keepout_side}]]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lassign $keepout x1 y1 x2 y2
  odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Cut rows at the keep-out
# No rows means no follow-pin rails there either.
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first_site [expr {($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  if {$sites > 0} {
    odb::dbRow_create $block [$row getName]_east $site [expr {[$box xMin] + $first_site * $site_width}] \
      [$box yMin] [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}

# Cut rows at the macros' halos
# Slivers between the keep-out and a halo would get no strap above them, so short rows go too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Tie cells and synthesis buffers
# Ties are split before grouping, so that each takes the name, and the group, of the cell it serves.
set tie_lo [get_lib_pins */sg13g2_tielo/L_LO]
set tie_hi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [lindex $tie_lo 0]
repair_tie_fanout -separation 5 [lindex $tie_hi 0]
remove_buffers

# Sort cells into placement groups by their path
proc group_of {name} {
  if {[regexp {^u_core\.u_channel\.g_slice\\?\[(\d+)\\?\]\.} $name -> index]} {
    return slice$index
  }
  if {[regexp {^u_core\.g_lane\\?\[(\d+)\\?\]\.} $name -> index]} {
    return lane$index
  }
  if {[regexp {^u_core\.g_bank\\?\[(\d+)\\?\]\.u_bank\.} $name -> index]} {
    return bank$index
  }
  if {[regexp {^u_core\.(u_combine|u_focus|u_element|u_cg_focus|u_cg_element|u_channel)\.} $name]} {
    return centre
  }
  if {[regexp {^u_core\.(u_spi|u_regs|u_seq|u_rst_sync|u_ilock_rs|u_trig_sync|u_ilock_sync|u_sck_mux)\.} $name]} {
    return west
  }
  return ""
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set group [group_of [$inst getName]]
  if {$group ne ""} {
    dict lappend members $group $inst
  }
}

# Region boxes, in core coordinates
# A lane stands in the channel half of its banks' column, in the whole channel when its banks take
# both columns, or with the centre units in the centre band when they take both channels. Every region is one
# rectangle, because the global placer spreads a region's cells over the bounding box of all its boxes. A
# centre region of two boxes beside a lane fence in the spine had the legalizer push the centre units out of
# the spine into dense strips along both its sides, and a region reaching up the spine put cells over the
# macros. Bank wrappers join the region of their channel.
set lanes [llength [lsearch -all -inline [dict keys $members] lane*]]
set channel_of_row {1 A 2 A 3 B 4 B}
set channel_y(A) [list [expr {$row_y(2) + $macro_height}] $row_y(1)]
set channel_y(B) [list [expr {$row_y(4) + $macro_height}] $row_y(3)]
set left_x $column_left(0)
set right_x [expr {$column_left(1) + $macro_width}]
set middle_x [expr {$core_side / 2}]
set region_of [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set places {}
  for {set bank [expr {8 * $lane / $lanes}]} {$bank < 8 * ($lane + 1) / $lanes} {incr bank} {
    lappend places [list [dict get $channel_of_row $bank_row($bank)] $bank_column($bank)]
  }
  set channels [lsort -unique [lmap place $places {lindex $place 0}]]
  set columns [lsort -unique [lmap place $places {lindex $place 1}]]
  if {[llength $channels] > 1} {
    dict set region_of lane$lane centre
  } elseif {[llength $columns] > 1} {
    dict set region_of lane$lane [lindex $channels 0]
  } else {
    dict set region_of lane$lane [lindex $channels 0][lindex $columns 0]
  }
}
foreach channel {A B} {
  set whole [expr {$channel in [dict values $region_of]}]
  for {set bank 0} {$bank < 8} {incr bank} {
    if {[dict get $channel_of_row $bank_row($bank)] ne $channel} {
      continue
    }
    dict set region_of bank$bank [expr {$whole ? $channel : "$channel$bank_column($bank)"}]
  }
}
set region_boxes [dict create]
foreach channel {A B} {
  lassign $channel_y($channel) y1 y2
  dict set region_boxes $channel [list [list $left_x $y1 $right_x $y2]]
  dict set region_boxes ${channel}0 [list [list $left_x $y1 $middle_x $y2]]
  dict set region_boxes ${channel}1 [list [list $middle_x $y1 $right_x $y2]]
}
set centre_y1 [expr {$row_y(3) + $macro_height}]
set centre_y2 $row_y(2)
dict set region_boxes centre [list [list $left_x $centre_y1 $right_x $centre_y2]]
dict set region_of centre centre
set slice_depth 120.0
dict set region_boxes west [list [list [expr {$slice_depth + 10}] [expr {$keepout_side + 10}] \
  [expr {$column_x - $halo}] [expr {$core_side - $slice_depth - 10}]]]
dict set region_of west west

# Slice boxes face their pads
# Each box is a little narrower than the pad pitch. Boxes keep out of the core corners, so that two sides
# never meet, and those pushed along by a corner push their neighbours in turn.
set slice_width 88.0
foreach side {west north east south} {
  set channels {}
  set lows {}
  foreach name [dict get $pad_order $side] {
    if {![regexp {^ch_out\[(\d+)\]$} $name -> channel]} {
      continue
    }
    set box [[find_pad $name] getBBox]
    if {$side in {west east}} {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x}]
    }
    lappend channels $channel
    lappend lows [expr {$along - $slice_width / 2}]
  }
  set floor $slice_depth
  for {set index 0} {$index < [llength $lows]} {incr index} {
    lset lows $index [expr {max([lindex $lows $index], $floor)}]
    set floor [expr {[lindex $lows $index] + $slice_width}]
  }
  set ceiling [expr {$core_side - $slice_depth - $slice_width}]
  for {set index [expr {[llength $lows] - 1}]} {$index >= 0} {incr index -1} {
    lset lows $index [expr {min([lindex $lows $index], $ceiling)}]
    set ceiling [expr {[lindex $lows $index] - $slice_width}]
  }
  foreach channel $channels low $lows {
    set high [expr {$low + $slice_width}]
    switch $side {
      west {set slice_box [list 0 $low $slice_depth $high]}
      east {set slice_box [list [expr {$core_side - $slice_depth}] $low $core_side $high]}
      north {set slice_box [list $low [expr {$core_side - $slice_depth}] $high $core_side]}
      south {set slice_box [list $low 0 $high $slice_depth]}
    }
    dict set region_boxes slice$channel [list $slice_box]
    dict set region_of slice$channel slice$channel
  }
}

# Make the regions on the site and row grid and fill their groups
set regions [dict create]
dict for {group insts} $members {
  if {![dict exists $region_of $group]} {
    puts "floorplan: group $group has no region and stays free"
    continue
  }
  set name [dict get $region_of $group]
  if {![dict exists $regions $name]} {
    set region [odb::dbRegion_create $block region_$name]
    $region setRegionType EXCLUSIVE
    foreach box [dict get $region_boxes $name] {
      lassign $box x1 y1 x2 y2
      set x1 [expr {ceil($x1 / 0.48 - 1e-6) * 0.48}]
      set y1 [expr {ceil($y1 / 3.78 - 1e-6) * 3.78}]
      set x2 [expr {floor($x2 / 0.48 + 1e-6) * 0.48}]
      set y2 [expr {floor($y2 / 3.78 + 1e-6) * 3.78}]
      odb::dbBox_create $region [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
        [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]
    }
    dict set regions $name [odb::dbGroup_create $region group_$name]
  }
  set placement_group [dict get $regions $name]
  foreach inst $insts {
    $placement_group addInst $inst
  }
}
dict for {name placement_group} $regions {
  if {![string match slice* $name]} {
    puts [format "floorplan: region %-8s %6d cells" $name [llength [$placement_group getInsts]]]
  }
}

# Report and save
report_design_area
write_stage 2_1_floorplan.odb
