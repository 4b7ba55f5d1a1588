# Setup paths by endpoint

# Read the flow's settings
set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle

# Load the slow corner
define_corners slow
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
read_db $::env(CLASS_DB)
read_sdc $::env(CLASS_SDC)
source [dict get $settings SET_RC_TCL]

# Time with propagated clocks once the tree is built
if {$::env(CLASS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
  set wires "extracted ($::env(CLASS_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "path classes: wires by $wires"

# Write the worst path of every endpoint within the window
set window $::env(CLASS_WINDOW_PS)
set report [open $::env(CLASS_FILE) w]
puts $report "# wires: $wires"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%.1f %s %s" [get_property $path slack] $start $end]
  incr count
}
close $report
puts "path classes: $count endpoints within $window ps written to $::env(CLASS_FILE)"
