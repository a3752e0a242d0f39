# Picture of the clock gates and spare cells
# Run in the GUI, offscreen, by make picture-gates. The clock gates are highlighted in one colour and the spare
# cells in another, over the routed chip with the power layers hidden.
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(PICTURE_STAGE)
read_db $out/$stage.odb
set block [ord::get_db_block]

# Highlight the gates and the spares
set gates 0
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    select -type Inst -name [$inst getName] -highlight 0
    incr gates
  } elseif {[string match spare_* [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 3
    incr spares
  }
}
puts "picture: $gates clock gates and $spares spare cells highlighted"

# Save the chip
set picture $::env(PICTURE_FILE)
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 4 \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} $picture
puts "picture: wrote $picture"
exit
