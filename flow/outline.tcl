# Outline from the netlist

set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
foreach name {UTILIZATION_TARGET PLACEMENT_GROWTH TAP_DENSITY CORE_WIDTH_UM CORE_HEIGHT_UM} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "setting $name is missing"
  }
}

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [area_of $twin] - [area_of $master]}]
    incr flops
  }
}

# Size the core
set utilization [dict get $settings UTILIZATION_TARGET]
set growth [dict get $settings PLACEMENT_GROWTH]
set taps [dict get $settings TAP_DENSITY]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $growth)}]
set core_area [expr {($placed_area + $macro_area) / ($utilization - $taps)}]
set width [expr {ceil(sqrt(1.5 * $core_area) / 0.054 - 1e-9) * 0.054}]
set height [expr {ceil($width / 1.5 / 0.27 - 1e-9) * 0.27}]

puts [format "outline: cells %.1f um2, %d flops adding %.1f um2 as scan flops" $cell_area $flops $scan_growth]
puts [format "outline: placement growth %.3f gives %.1f um2 of placed cells" $growth $placed_area]
puts [format "outline: macros %.1f um2, taps %.2f%% of the core, utilization %.2f" $macro_area \
  [expr {100 * $taps}] $utilization]
puts [format "outline: core %.0f um2, %.3f x %.3f um" $core_area $width $height]
puts [format "outline: the flow uses %s x %s um" [dict get $settings CORE_WIDTH_UM] \
  [dict get $settings CORE_HEIGHT_UM]]
