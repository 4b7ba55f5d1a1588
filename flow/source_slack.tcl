# Fill unit clock gate slack by source

# Read the flow's settings
set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
foreach name {SLOW_LIB_FILES SET_RC_TCL} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "setting $name is missing"
  }
}

# Load the slow corner
define_corners slow
foreach lib [dict get $settings SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source [dict get $settings SET_RC_TCL]
set_wire_rc -clock -layer M5
if {[info exists ::env(PROPAGATE)] && $::env(PROPAGATE)} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}
estimate_parasitics -placement
puts "source_slack: timing $::env(DB) at the slow corner, placement estimate, $clocks clocks"

# Collect the gate enables by kind
set gate_kinds {
  slot {^u_fill\.gen_buffer\[\d+\]\.gen_slot\[\d+\]\.slot_gate\.u_cell$}
  ring {^u_fill\.gen_buffer\[\d+\]\.gen_ring\[\d+\]\.ring_gate\.u_cell$}
  head {^u_fill\.gen_header\[\d+\]\.head_gate\.u_cell$}
  exit {^u_fill\.gen_header\[\d+\]\.exit_gate\.u_cell$}
}
set enables [dict create]
foreach {kind pattern} $gate_kinds {
  dict set enables $kind {}
}
foreach cell [get_cells u_fill.gen_*] {
  set cell_name [get_full_name $cell]
  foreach {kind pattern} $gate_kinds {
    if {[regexp $pattern $cell_name]} {
      dict lappend enables $kind [get_pins $cell_name/ENA]
    }
  }
}
foreach {kind pattern} $gate_kinds {
  set count [llength [dict get $enables $kind]]
  if {$count == 0} {
    error "no $kind gate enable found in u_fill"
  }
  puts "source_slack: $count $kind gate enables"
}

# Sort the registers into source groups
# A register whose name fits no group, and every input port, counts as other.
set source_groups {
  lane_pc    {^u_fill\.lane_pc\[}
  mode       {^u_fill\.mode\[}
  lane_valid {^u_fill\.lane_valid\[}
  start      {^u_fill\.start\[}
}
set sources [dict create]
foreach {group pattern} $source_groups {
  dict set sources $group {}
}
dict set sources other [all_inputs]
foreach cell [all_registers -cells] {
  set cell_name [get_full_name $cell]
  set placed other
  foreach {group pattern} $source_groups {
    if {[regexp $pattern $cell_name]} {
      set placed $group
      break
    }
  }
  dict lappend sources $placed $cell
}
foreach group {lane_pc mode lane_valid start other} {
  puts "source_slack: [llength [dict get $sources $group]] sources in group $group"
}

# Report the worst path from each group to each kind of enable
set out [open $::env(OUT) w]
puts $out "# setup slack at SS to u_fill clock gate enables, $clocks clocks, placement estimate"
puts $out "# [file tail $::env(DB)]"
puts $out [format "%-5s %-10s %9s  %s" gate source slack_ps startpoint]
foreach {kind pattern} $gate_kinds {
  foreach group {lane_pc mode lane_valid start other} {
    set paths [find_timing_paths -from [dict get $sources $group] -to [dict get $enables $kind] \
                 -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      set line [format "%-5s %-10s %9s  %s" $kind $group none -]
    } else {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set line [format "%-5s %-10s %9.1f  %s" $kind $group $slack [get_full_name [get_property $path startpoint]]]
    }
    puts $out $line
    puts "source_slack: $line"
  }
}
close $out
