# Constraint check for one mode
source [file join [file dirname [info script]] settings.tcl]
set mode $::env(CHECK_MODE)
set failed 0

# Report one result
proc result {ok name text} {
  global failed
  if {$ok} {
    puts "check: PASS $name: $text"
  } else {
    puts "check: FAIL $name: $text"
    incr failed
  }
}

# Read the placed design and the mode's constraints, or the files that CHECK_SDC names
load_stage [file tail $::env(CHECK_DB)]
set files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : {}}]
if {[catch {read_constraints $mode $files} message]} {
  result 0 "sdc $mode" $message
} else {
  result 1 "sdc $mode" "every name in the SDC matched"
}
estimate_parasitics -placement

# Look for unconstrained endpoints, unclocked registers and loops
set log $out/check_setup_$mode.log
tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set channel [open $log]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# Leave out the spare flip-flops' clock pins
# A spare flip-flop's clock pin is held low by a spare tie cell, and the timer lists it as unclocked. Only such
# pins are left out, and a warning whose every pin is left out goes with them.
proc held_by_spare_tie {name} {
  global spare_tie
  if {![regexp {^(spare_\d+_[^/]+)/(\S+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie
    && [string match spare_* [[$driver getInst] getName]]}]
}
set findings {}
set spare_pins 0
set header ""
set listed 0
set kept {}
foreach line [concat [lsearch -all -inline -regexp $lines {\S}] [list end]] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {[held_by_spare_tie $name]} {
      incr spare_pins
    } else {
      lappend kept $line
    }
    continue
  }
  if {($header ne "" && !$listed) || [llength $kept]} {
    set findings [concat $findings [lsearch -all -inline -not -exact [list $header] {}] $kept]
  }
  set header $line
  set listed 0
  set kept {}
}
puts "check_constraints: $spare_pins spare flip-flop pins held low by spare tie cells left out"
foreach line [lrange $findings 0 19] {
  puts "check_constraints: $line"
}
result [expr {[llength $findings] == 0}] "setup $mode" \
  [expr {[llength $findings] ? "[llength $findings] lines from check_setup, first: [lindex $findings 0]" : "check_setup is clean"}]

puts "check: $failed failed"
exit [expr {$failed > 0}]
