# Clock tree set-up

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# Count the macro clock pins
# The tree builder gives each macro clock pin a buffer of its own inside
# the register tree and balances it with the registers. The pins stay on
# the tree, and the clock check holds them to the registers' skew.
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no connected clk pin"
    }
    incr macro_pins
  }
}
if {$macro_pins != 24} {
  error "found $macro_pins macro clock pins, not 24"
}
puts "cts: $macro_pins macro clock pins go on the register tree"
