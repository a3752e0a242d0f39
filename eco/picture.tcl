# Pictures of revision 2.1
# Run in the GUI, offscreen, by make eco-picture. The spares in use are highlighted in one colour and the nets
# that the change routed in another. The first picture is the whole chip with the power layers hidden, the
# second the area from the trigger logic to the read registers.
read_db $::env(ECO_OUT)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pictures $::env(PICTURE_OUT)
file mkdir $pictures

# Highlight the spares in use and the changed nets
set channel [open $::env(ECO_OUT)/reports/eco_spares.txt]
set spares 0
foreach line [split [string trim [read $channel]] \n] {
  select -type Inst -name [lindex $line 0] -highlight 0
  incr spares
}
close $channel
set channel [open $::env(ECO_OUT)/reports/eco_nets.txt]
set nets 0
foreach line [split [string trim [read $channel]] \n] {
  set name [lindex $line 0]
  if {[string match *clknet* $name] || [string match spare_*_low_* $name]} {
    continue
  }
  select -type Net -name $name -highlight 3
  incr nets
}
close $channel
puts "picture: $spares spares and $nets nets highlighted"

# Save the chip and the detail
set die [$block getDieArea]
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 4 {*}$hidden \
  $pictures/revision_2_1_chip.png
puts "picture: wrote $pictures/revision_2_1_chip.png"
save_image -area {450 850 1350 2250} -resolution 1 -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} $pictures/revision_2_1_change.png
puts "picture: wrote $pictures/revision_2_1_change.png"
exit
