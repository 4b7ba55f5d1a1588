# Clock tree checks and timing repair

set block [ord::get_db_block]
set db [ord::get_db]

# Find the free register leaves of a clock
# The walk goes down from the port through buffers and stops at clock
# gates and registers. A leaf is a buffer that drives register clock pins.
proc free_leaves {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port_name is missing or open"
  }
  set leaves [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  return [dict values $leaves]
}

# Compare the macro clock pins with the registers
estimate_parasitics -placement
set flops {}
set macros {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} {
    lappend macros $arrival
  } else {
    lappend flops $arrival
  }
}
if {[llength $macros] != 24} {
  error "[llength $macros] macro clock pins are on core_clk, not 24"
}
foreach name {flops macros} {
  set values [set $name]
  puts [format "cts: core_clk %-6s %5d at %.1f to %.1f ps, mean %.1f ps" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Check that reg_clk has a tree
set register_leaves [free_leaves reg_clk]
puts "cts: reg_clk has [llength $register_leaves] register leaves"
if {[llength $register_leaves] == 0} {
  error "reg_clk got no clock tree"
}

# Repair setup with the propagated clocks
# The SDC is read again with the tree in place, so port budgets count from
# the registers' mean clock arrival. Hold waits for global routing, whose
# wire estimate moved the hold slack of about 1,200 endpoints by 10 ps or
# more either way from this one (run trial-1), so that a repair here to
# the margin was largely repaired again there.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
estimate_parasitics -placement
source [file join [file dirname [info script]] setup_cells.tcl]
repair_setup_with_slvt
detailed_placement
check_placement -verbose
