# Supply feed points for the sign-off
# Prints the [power] sources of signoff/bhangradrum.toml from the grid database, so that they follow the pads
# when the outline changes: make power-sources.
source [file join [file dirname [info script]] settings.tcl]
load_stage 2_3_grid.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a net's shape on one layer inside a pad
proc pad_shape {net_name layer_name pad_box} {
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box xMin] < [$pad_box xMax]
          && [$box xMax] > [$pad_box xMin] && [$box yMin] < [$pad_box yMax] && [$box yMax] > [$pad_box yMin]} {
        return $box
      }
    }
  }
  error "sources: no $net_name shape on $layer_name in the pad at [$pad_box xMin] [$pad_box yMin]"
}

# Take each point on the pad's own bus
# VDD is fed in the middle of the pad's TopMetal2 VDD bus (23.5 to 38.5 um from its core edge), where the grid
# stage joins it, and VSS 1 um inside the pad on its stub, which ends on the VSS bus.
foreach net_name {VDD VSS} depth {31.0 1.0} {
  set points {}
  foreach side {west north east south} {
    set pad_box [[$block findInst u_pad_[string tolower $net_name]_$side] getBBox]
    set layer [expr {$net_name eq "VDD" || $side in {west east} ? "TopMetal2" : "TopMetal1"}]
    set box [pad_shape $net_name $layer $pad_box]
    set along_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set along_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
      west {set point [list [expr {[$pad_box xMax] / double($dbu) - $depth}] $along_y]}
      east {set point [list [expr {[$pad_box xMin] / double($dbu) + $depth}] $along_y]}
      north {set point [list $along_x [expr {[$pad_box yMin] / double($dbu) + $depth}]]}
      south {set point [list $along_x [expr {[$pad_box yMax] / double($dbu) - $depth}]]}
    }
    lappend points [format {["%s", %.2f, %.2f]} $layer {*}$point]
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
