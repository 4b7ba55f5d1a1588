# Supply check

# Check the grid shapes
# After placement the cells are not yet on rows, so only the grid itself
# is checked there.
foreach net_name {VDD VSS} {
  if {[info exists supply_grid_only] && $supply_grid_only} {
    check_power_grid -net $net_name -floorplanning
  } else {
    check_power_grid -net $net_name
  }
}

# Check every supply pin
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins are unconnected, such as [lindex $open_pins 0]"
}
puts "supply: every supply pin is connected and both grids are whole"
