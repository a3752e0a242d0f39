# Checks of the routed stages
# The routed repair and the final stage stop on these. Both read the loaded database and, for the pad check,
# the timer's netlist; checks/routed_checks.tcl runs them on the global-placement database, once as they
# stand and once on a broken copy, so that each is seen failing.

# Every channel pad is driven by its slice's output register, or by the scan multiplexer in front of it with
# that register on the functional input
# The routed repair frees the pad nets for hold repair, which must put its delay cells before the other loads
# and never between a register and its pad.
proc check_channel_pads {} {
  for {set c 0} {$c < 64} {incr c} {
    set source [get_pins -of_objects [get_nets -of_objects [get_pins "g_ch_pad\[$c\].u_pad/c2p"]] \
      -filter "direction == output"]
    if {[string match *u_scan_mux/X [get_full_name $source]]} {
      set mux [get_cells -of_objects $source]
      set source [get_pins -of_objects [get_nets -of_objects [get_pins "[get_full_name $mux]/A0"]] \
        -filter "direction == output"]
    }
    if {![string match "u_core.u_channel.g_slice\\\[$c\\\].u_slice.out_q_reg/Q" [get_full_name $source]]} {
      error "channel pad $c is driven from [get_full_name $source], not from its output register"
    }
  }
  return 64
}

# The rows are filled
# A database without fillers leaves NWell notches between the cells. Returns the number of filler cells.
proc check_fillers {block} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr fillers
    }
  }
  if {$fillers == 0} {
    error "the database has no filler cells"
  }
  return $fillers
}
