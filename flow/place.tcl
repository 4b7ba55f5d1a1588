# Global placement checks

set flow_dir [file dirname [info script]]

# Stitch the scan chains
source [file join $flow_dir scan_stitch.tcl]

# Check the supplies of the new cells
set supply_grid_only 1
source [file join $flow_dir supply_check.tcl]

# Check the macros
# Each macro must be fixed, R0 or MY, inside the core, on the site grid and
# clear of the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros fixed, R0 or MY, on the grid and apart"

# Report unconstrained endpoints
# The place-global target fails on any, once the database is written.
check_setup -unconstrained_endpoints -verbose > $::env(REPORTS_DIR)/unconstrained_raw.rpt

# Drop the endpoints that a maximum delay bounds
# Each reset's first synchronizer stage is bounded only by a set_max_delay
# from its unclocked port, which the report above counts as unconstrained.
set raw [open $::env(REPORTS_DIR)/unconstrained_raw.rpt]
set left {}
foreach line [split [read $raw] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend left $pin_name
    }
  }
}
close $raw
set report [open $::env(REPORTS_DIR)/unconstrained.rpt w]
puts $report "There are [llength $left] unconstrained endpoints."
foreach pin_name $left {
  puts $report "  $pin_name"
}
close $report
puts "place: [llength $left] unconstrained endpoints after the bounded ones are dropped"
