# Self-test of the routed stages' checks
# The routed repair stops unless every channel pad is driven by its output register, and the final stage stops
# on a database without filler cells. Both need a routed database in the flow, so here they run on the
# global-placement database: the pad check as it stands and with one pad moved to another slice's register,
# the filler check as it stands (no fillers yet) and with one filler cell added.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $flow_dir routed_checks.tcl]
read_db $::env(CHECK_DB)
read_libraries
set block [ord::get_db_block]

set failed 0
proc expect {name outcome script} {
  global failed
  if {[catch {uplevel #0 $script} result]} {
    set got [list error $result]
  } else {
    set got [list ok $result]
  }
  if {[lindex $got 0] eq [lindex $outcome 0] && [string match [lindex $outcome 1] [lindex $got 1]]} {
    puts "routed-checks: PASS $name: $got"
  } else {
    puts "routed-checks: FAIL $name: expected $outcome, got $got"
    set failed 1
  }
}

# Channel pads
expect "pads as placed" {ok 64} check_channel_pads
set pad [$block findInst {g_ch_pad\[5\].u_pad}]
set c2p [$pad findITerm c2p]
set own [$c2p getNet]
set other [[$block findInst {g_ch_pad\[6\].u_pad}] findITerm c2p]
$own setDoNotTouch 0
[$other getNet] setDoNotTouch 0
$c2p disconnect
$c2p connect [$other getNet]
expect "pad 5 on slice 6's register" \
  {error {channel pad 5 is driven from u_core.u_channel.g_slice?6?.u_slice.out_q_reg/Q, not from its output register}} \
  check_channel_pads
$c2p disconnect
$c2p connect $own
expect "pad 5 joined again" {ok 64} check_channel_pads

# Filler cells
expect "no fillers" {error {the database has no filler cells}} {check_fillers $block}
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] routed_checks_filler
expect "one filler" {ok 1} {check_fillers $block}

if {$failed} {
  error "routed-checks: a check misjudged a case"
}
puts "routed-checks: 5 cases as expected"
