# Self-test of the flow's slew and capacitance miss counter
# The global-route and routed-repair stages stop their rounds on electrical_misses. It reads a report of the
# timer, so here the timer's report is replaced by a written one: a known core pin counts, an output pad's outer
# pin is left out, a port counts as a port, and a name that the design lacks or a line outside any section
# stops the count.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
read_libraries
read_constraints func

proc report_check_types {args} {
  set target [lindex $args [expr {[lsearch -exact $args ">"] + 1}]]
  file copy -force $::case_file $target
}

set failed 0
proc expect {name outcome counts} {
  global failed
  set ::case_file [file join tests cases $name]
  if {[catch {electrical_misses [file join $::out electrical_count_$name]} result]} {
    set got error
  } else {
    set got [list ok $result]
  }
  if {($outcome eq "error" && $got eq "error") || ($outcome eq "ok" && $got eq [list ok $counts])} {
    puts "electrical-count: PASS $name: $got"
  } else {
    puts "electrical-count: FAIL $name: expected $outcome $counts, got $got"
    set failed 1
  }
}

expect electrical_count_counted.rpt ok {1 1 1}
expect electrical_count_unknown_pin.rpt error {}
expect electrical_count_no_section.rpt error {}
if {$failed} {
  error "electrical-count: the counter misjudged a written report"
}
puts "electrical-count: 3 cases as expected"
