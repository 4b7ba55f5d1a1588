# Post-route ECO

# Load the routed design
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup_cells.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Refuse metal fill
# The final stage copies this stage's database in place of its metal fill
# step, which only copies the routed database while USE_FILL is off.
if {[env_var_equals USE_FILL 1]} {
  error "eco: USE_FILL is on, and the final stage would skip its metal fill"
}

# Name the files and start the clock
set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/5_route.odb
set output $::env(RESULTS_DIR)/5_4_eco.odb
set prefix $::env(REPORTS_DIR)/5_4_eco
set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Extract the routed wires for both corners
# The SPEF is read once per corner, since a single read serves only the
# first corner's hold correctly.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::prefix.$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Count the endpoints that miss a check
proc failing_endpoints {delay corner} {
  set scratch $::prefix.endpoints.rpt
  report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $scratch
  set count 0
  set handle [open $scratch]
  while {[gets $handle line] >= 0} {
    if {[string match {*(VIOLATED)*} $line]} {
      incr count
    }
  }
  close $handle
  file delete $scratch
  return $count
}

# Report the violations at both corners
# A violation is negative setup or hold slack at either corner, or any
# slew, capacitance or fanout violator. The repairs aim at the flow's
# margins, but only a violation starts them.
proc report_violations {name} {
  set figures [open $::prefix.$name.rpt w]
  puts $figures "eco $name"
  set violations 0
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set failing [failing_endpoints $delay $corner]
      incr violations $failing
      puts $figures [format "%s_wns_%s_ps %.1f" $check $corner [worst_slack -$delay -corner $corner]]
      puts $figures [format "%s_tns_%s_ps %.1f" $check $corner [total_negative_slack -$delay -corner $corner]]
      puts $figures [format "%s_failing_%s %d" $check $corner $failing]
    }
  }
  foreach {check count} [list max_slew [sta::max_slew_violation_count] \
      max_capacitance [sta::max_capacitance_violation_count] max_fanout [sta::max_fanout_violation_count]] {
    incr violations $count
    puts $figures "${check}_violations $count"
  }
  puts $figures "violations $violations"
  close $figures

  set paths $::prefix.${name}_paths.rpt
  file delete $paths
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} >> $paths
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} >> $paths
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

  set ends $::prefix.${name}_ends.rpt
  file delete $ends
  foreach corner {slow fast} {
    foreach delay {max min} {
      set handle [open $ends a]
      puts $handle "corner $corner, path delay $delay"
      close $handle
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -format end >> $ends
    }
  }

  puts "eco: $name, $violations violations, figures in $::prefix.$name.rpt ([elapsed])"
  return $violations
}

extract_corners before
set violations [report_violations before]

# Leave a closed layout as it is
if {$violations == 0} {
  set changes [open $prefix.changes.rpt w]
  puts $changes "eco unchanged"
  puts $changes "no violation at either corner, so nothing was repaired or routed"
  close $changes
  file copy $input $output
  file mtime $output [clock seconds]
  puts "eco: no violation, the layout is unchanged and copied to $output ([elapsed])"
  exit
}

# Record the placement and the connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair what failed
# Each repair runs only for its own kind of violation, so that a slew
# violator alone does not pad every hold path up to the margin.
remove_fillers
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count] > 0} {
  repair_design_helper
}
if {[failing_endpoints max slow] + [failing_endpoints max fast] > 0} {
  repair_setup_with_slvt
}
if {[failing_endpoints min slow] + [failing_endpoints min fast] > 0} {
  # Offer the hold cells to the hold repair alone, as at global routing
  set hold_cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
  unset_dont_use $hold_cells
  keep_port_nets 0
  repair_timing_helper -hold
  keep_port_nets 1
  set_dont_use $hold_cells
}
puts "eco: repairs done ([elapsed])"

# Sort the cells into kept, resized and new
# A kept cell that the repair moved goes back to its site, and every kept
# cell is locked, so that only resized and new cells are legalized.
set resized {}
set added {}
set returned 0
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $state master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr returned
  }
  $inst setPlacementStatus LOCKED
}
set removed [expr {[dict size $placed] - [llength [$block getInsts]]}]
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added [$inst getName]
    incr removed
  }
}

# Legalize the changed cells
detailed_placement
dict for {name state} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $state 3]
  }
}
check_placement -verbose
foreach name [dict keys $placed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lsearch -exact $resized $name] < 0 &&
      [$inst getLocation] ne [lindex [dict get $placed $name] 1]} {
    error "eco: kept cell $name moved in legalization"
  }
}
puts "eco: [llength $resized] resized, [llength $added] added, $removed removed,\
  $returned kept cells put back ([elapsed])"

# Unroute the nets whose pins changed or moved
set touched [dict create]
foreach name [concat $resized $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Count the nets left without wires
# The repairs take the wires off the nets they change, so this count
# includes those.
set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets touched, $unrouted nets to route ([elapsed])"

# Route the touched nets
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO did not touch. Every signal wire is then removed and the
# whole design routed again from its guides, which keeps the ECO's cells.
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
set route_arguments [list -output_drc $prefix.drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_arguments} message]} {
  if {![regexp {DRT-1231|access point} $message]} {
    error $message
  }
  puts "eco: the router found a pin without access, so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
}
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
check_antennas -report_file $prefix.antennas.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
puts "eco: routing done ([elapsed])"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# List the changes
set changes [open $prefix.changes.rpt w]
puts $changes "eco changed"
puts $changes "resized [llength $resized]"
puts $changes "added [llength $added]"
puts $changes "removed $removed"
puts $changes "kept_cells_put_back $returned"
puts $changes "nets_touched [dict size $touched]"
puts $changes "nets_routed $unrouted"
foreach name $resized {
  puts $changes "resized $name [lindex [dict get $placed $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $added {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
close $changes

extract_corners after
report_violations after

write_db $output
puts "eco: wrote $output ([elapsed])"
