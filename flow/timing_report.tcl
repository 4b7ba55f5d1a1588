# Stage timing report

# Read the flow's settings
set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
foreach name {SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL RCX_RULES} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "setting $name is missing"
  }
}

# Load both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source [dict get $settings SET_RC_TCL]

# Read the routed wires, extract them, or estimate them
# A routed stage reads the SPEF that the open extractor wrote from the
# stage's DEF, the hand-off's method, which came within 1.2 ps of sign-off
# on run full-6, where the router's own extraction read setup at SS 12 to
# 17 ps worse. Either SPEF is read for each corner, since one read serves
# only the first corner's hold correctly.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  if {![design_is_routed]} {
    error "$::env(REPORT_DB) is not routed, so $::env(REPORT_SPEF) cannot belong to it"
  }
  read_spef -corner slow $::env(REPORT_SPEF)
  read_spef -corner fast $::env(REPORT_SPEF)
  set wires "extracted by the open extractor from the stage's DEF (the hand-off SPEF's method): $::env(REPORT_SPEF)"
} elseif {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $settings RCX_RULES]
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set wires "extracted by the router with [dict get $settings RCX_RULES]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Write the figures
set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "stage $::env(REPORT_STAGE)"
puts $report "wires $wires"
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $report

# Keep the worst paths
set paths [file rootname $::env(REPORT_FILE)]_paths.rpt
file delete $paths
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} >> $paths
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
puts "timing report: wrote $::env(REPORT_FILE)"
