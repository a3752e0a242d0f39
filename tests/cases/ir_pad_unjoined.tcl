# North VSS pad without its stub
set database $::env(CHECK_DB)
set case_db $::env(CASE_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad [$block findInst u_pad_vss_north]
set net [$block findNet VSS]
if {$pad eq "NULL" || $net eq "NULL"} {
  error "unjoin: no u_pad_vss_north or VSS in $database"
}

# Remove every VSS wire and via that reaches into the pad
# The stub and any via on the pad's pins go, so the pad keeps only the pad ring bus to its neighbours.
set pad_box [$pad getBBox]
set removed 0
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box xMax] > [$pad_box xMin] && [$box xMin] < [$pad_box xMax] && [$box yMax] > [$pad_box yMin]
        && [$box yMin] < [$pad_box yMax]} {
      puts [format "unjoin: removed %s at (%.2f, %.2f)-(%.2f, %.2f) um" \
        [expr {[$box isVia] ? "via" : "[[$box getTechLayer] getName] wire"}] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "unjoin: no VSS wire or via reaches into u_pad_vss_north"
}

# Remove the grid generator's VSS pin shapes in the pad too
# The analysis takes pin shapes as metal, so a pin shape left behind would stand alone and stop it.
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > [$pad_box xMin] && [$box xMin] < [$pad_box xMax] && [$box yMax] > [$pad_box yMin]
          && [$box yMin] < [$pad_box yMax]} {
        puts "unjoin: removed a [[$box getTechLayer] getName] shape of pin [$bterm getName]"
        odb::dbBox_destroy $box
      }
    }
  }
}

write_db $case_db
puts "unjoin: wrote $case_db"
