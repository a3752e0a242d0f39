# Pictures of the revision's new cells
# Run in the GUI, offscreen, by make eco-picture. Each picture shows one place of the change with its new
# cells highlighted and the upper metals hidden.
read_db $::env(ECO_OUT)/6_final.odb
set block [ord::get_db_block]
set pictures $::env(PICTURE_OUT)
file mkdir $pictures

# Highlight the new cells
set highlighted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_core.u_regs.u_id_*} $name] || [string match {*.g_scan.u_scan_gate} $name] \
      || $name eq "u_scan_ilock" || [string match eco_antenna_* $name]} {
    select -type Inst -name $name -highlight 0
    incr highlighted
  }
}
puts "picture: $highlighted new cells highlighted"

# Save the places
foreach {name area} {revision_1_1_id_decode {530 1965 612 2025} revision_1_1_scan_gate_26 {2735 2650 2775 2680}} {
  save_image -area $area -resolution 0.08 -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} $pictures/$name.png
  puts "picture: wrote $pictures/$name.png"
}
exit
