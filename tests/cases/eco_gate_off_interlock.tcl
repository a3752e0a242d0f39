# Interlock gate on the wrong net
# Moves the B input of the chain 0 interlock gate from the interlock net to the test_mode pad's net, and
# writes the database to CASE_DB.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set gate [$block findInst {g_ch_pad\[0\].g_scan.u_scan_gate}]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$gate eq "NULL" || $test_mode eq "NULL"} {
  error "case: no interlock gate or test_mode net"
}
[$gate findITerm B] disconnect
[$gate findITerm B] connect $test_mode
puts "case: [$gate getName]/B moved to [$test_mode getName]"
write_db $::env(CASE_DB)
