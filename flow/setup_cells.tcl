# Setup repair with SLVT cells

# Offer the SLVT cells to setup repair alone
# Only setup repair may take SLVT cells, so the share grows on the paths
# that miss the clock and nowhere else. A first pass repairs without them,
# because repair swaps to SLVT before it sizes or buffers, and a second
# pass offers them for what is left. The subset has no SLVT flop, latch or
# clock gate, so every cell offered is combinational. The cell report of
# each stage holds the share to its cap.
proc repair_setup_with_slvt {} {
  # Keep the port buffers
  # Setup repair rebuffered an input port's net in one trial and left the
  # port driving logic with no buffer between, which sign-off's electrical
  # check fails, so the signal nets at the ports are left as buffer_ports
  # made them. The supply nets stay free, because global_connect does not
  # join the fill cells to a dont_touch net.
  keep_port_nets 1

  repair_timing_helper -setup
  set slvt_cells [get_lib_cells $::env(FLOW_SETUP_CELLS)]
  unset_dont_use $slvt_cells
  repair_timing_helper -setup
  set_dont_use $slvt_cells

  # Report the share
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "setup repair: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Lock or free the signal nets at the ports
# Hold repair frees them, because a few input ports drive a register with
# no buffer between, and a hold buffer there is the only repair (run
# base-2.2). Inserting a buffer keeps the port buffered.
proc keep_port_nets {keep} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      $net setDoNotTouch $keep
    }
  }
}
