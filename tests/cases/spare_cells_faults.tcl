# Spare cell faults for the spare check
set database $::env(CHECK_DB)
set case_db $::env(CASE_DB)
read_db $database
set block [ord::get_db_block]

proc find {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "faults: no instance $name in $::database"
  }
  return $inst
}

# Move one spare ten sites east
# It stays inside its own group, so the group's centre and the coverage are unchanged.
set moved [find spare_00_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * [[[$moved getMaster] getSite] getWidth]}] $y
$moved setPlacementStatus FIRM
puts "faults: [$moved getName] moved ten sites east"

# Join one output to a net of its own
set inverter [find spare_00_inv_0]
$inverter setDoNotTouch 0
set net [odb::dbNet_create $block spare_00_fault]
[$inverter findITerm Y] connect $net
$inverter setDoNotTouch 1
$net setDoNotTouch 1
puts "faults: [$inverter getName]/Y joined to [$net getName]"

# Free the spare flip-flop's clock pin
set flop [find spare_00_dfrbp_0]
set low [[$flop findITerm CLK] getNet]
$flop setDoNotTouch 0
$low setDoNotTouch 0
[$flop findITerm CLK] disconnect
$flop setDoNotTouch 1
$low setDoNotTouch 1
puts "faults: [$flop getName]/CLK left open"

write_db $case_db
puts "faults: wrote $case_db"
