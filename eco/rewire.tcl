# Metal-only ECO

# Load the released final database in functional mode
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set method [expr {[info exists ::env(ECO_METHOD)] ? $::env(ECO_METHOD) : "metal"}]
if {$method ni {metal all_layer}} {
  error "eco: method $method is neither metal nor all_layer"
}
set reports $::env(REPORTS_DIR)/$::env(ECO_NAME)
set started [clock seconds]
set step_started $started
set step_times {}
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}
proc step_done {name} {
  set now [clock seconds]
  lappend ::step_times [list $name [expr {$now - $::step_started}]]
  set ::step_started $now
  puts "eco: $name done ([elapsed])"
}

# Record the cells and the wires
# A wire is known by its entry count and a checksum of its entries, so that
# a wire that the router moved shows as rerouted.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return "[$wire length] [zlib crc32 [join $entries ,]]"
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires [$net getName] [wire_signature $net]
  }
}
puts "eco: [dict size $cells] cells and [dict size $wires] signal nets recorded ([elapsed])"
step_done record

# Read the allowed and banned cells
# The all-layer method takes new cells from the product's subset alone.
set allowed [dict create]
set banned [dict create]
if {$method eq "all_layer"} {
  foreach {variable table} {ECO_CELLS_LIST allowed ECO_CELLS_REMOVED banned} {
    set handle [open $::env($variable)]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line "\t"]
      dict set $table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
  }
  puts "eco: all-layer method, [dict size $allowed] allowed and [dict size $banned] banned cells read"
}

# Read the connection list
# Every line is checked before anything changes, and all faults are listed.
proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}
set edits {}
set faults {}
set new_nets [dict create]
set new_cells [dict create]
set new_places [dict create]
set new_fillers [dict create]
set removed_fillers [dict create]
set core [$block getCoreArea]
set handle [open $::env(ECO_CONNECTIONS)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set fields [split $line "\t"]
  set kind [lindex $fields 0]

  # Check a new cell
  # Registers and clock gates are refused, because this step neither
  # stitches scan chains nor extends the clock tree.
  if {$kind eq "cell" && $method ne "all_layer"} {
    lappend faults "line $number: new cells need the all-layer method: $line"
    continue
  }
  if {$kind eq "cell"} {
    if {[llength $fields] != 5} {
      lappend faults "line $number is not cell NAME MASTER X_UM Y_UM: $line"
      continue
    }
    lassign $fields kind inst_name master_name x_um y_um
    if {![string match $prefix* $inst_name]} {
      lappend faults "line $number: new cell $inst_name does not start with $prefix"
    } elseif {[$block findInst $inst_name] ne "NULL" || [dict exists $new_cells $inst_name]} {
      lappend faults "line $number: cell $inst_name exists already"
    } elseif {[dict exists $banned $master_name]} {
      lappend faults "line $number: $master_name is banned by rule [lindex [dict get $banned $master_name] 2]"
    } elseif {![dict exists $allowed $master_name]} {
      lappend faults "line $number: $master_name is not in the allowed cell list"
    } elseif {[lindex [dict get $allowed $master_name] 1] ne "combinational"} {
      lappend faults "line $number: $master_name is a [lindex [dict get $allowed $master_name] 1] cell,\
        and only combinational cells are added"
    } elseif {[[ord::get_db] findMaster $master_name] eq "NULL"} {
      lappend faults "line $number: no master $master_name in the database"
    } elseif {![string is double -strict $x_um] || ![string is double -strict $y_um]} {
      lappend faults "line $number: $x_um $y_um is not a point in um"
    } elseif {$x_um * $dbu < [$core xMin] || $x_um * $dbu > [$core xMax] || $y_um * $dbu < [$core yMin] ||
        $y_um * $dbu > [$core yMax]} {
      lappend faults "line $number: point $x_um $y_um lies outside the core"
    } else {
      dict set new_cells $inst_name [list $number $master_name $x_um $y_um]
    }
    continue
  }

  if {!($kind eq "connect" && [llength $fields] == 4) && !($kind eq "tie" && [llength $fields] in {3 4})} {
    lappend faults "line $number is neither connect INSTANCE PIN NET nor tie INSTANCE PIN: $line"
    continue
  }
  lassign $fields kind inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
  } elseif {[dict exists $new_cells $inst_name]} {
    set master [[ord::get_db] findMaster [lindex [dict get $new_cells $inst_name] 1]]
  } else {
    lappend faults "line $number: no instance $inst_name"
    continue
  }
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
    lappend faults "line $number: $inst_name has no signal pin $pin_name"
    continue
  }
  if {[string match spare_*_flop $inst_name]} {
    lappend faults "line $number: spare flop $inst_name is not a scan flop and stays unused"
    continue
  }
  if {$kind eq "tie" && [$mterm getIoType] ne "INPUT"} {
    lappend faults "line $number: $inst_name/$pin_name is not an input and cannot be tied"
    continue
  }
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net isSpecial]} {
      lappend faults "line $number: $net_name is a supply net"
      continue
    }
    if {$kind eq "tie" && ($net eq "NULL" || ![string match spare_*_low $net_name])} {
      lappend faults "line $number: $net_name is not a spare tie net"
      continue
    }
    if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
      if {![string match $prefix* $net_name]} {
        lappend faults "line $number: no net $net_name, and only names starting with $prefix are created"
        continue
      }
      dict set new_nets $net_name $number
    }
  }
  lappend edits [list $number $kind $inst_name $pin_name $net_name]
}
close $handle
foreach fault $faults {
  puts "eco: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults in $::env(ECO_CONNECTIONS)"
}
if {[llength $edits] == 0} {
  error "eco: $::env(ECO_CONNECTIONS) holds no connection"
}
puts "eco: [llength $edits] lines read from $::env(ECO_CONNECTIONS), [dict size $new_nets] new nets"

# Place the new cells in free sites
if {[dict size $new_cells] > 0} {
  source [file join [file dirname [file normalize [info script]]] new_cells.tcl]
  step_done placement
}

# Find the tie net of the nearest spare group
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lappend ties $inst
  }
}
proc nearest_tie {inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach tie $::ties {
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  foreach iterm [[lindex $best 1] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "eco: tie cell [[lindex $best 1] getName] drives no net"
}

# Apply the list
# Spare cells and their tie nets are dont_touch, which blocks any edit, so
# the mark is lifted for each edit and put back after it.
global_route -start_incremental
set touched [dict create]
set moved_pins {}
set rewired [dict create]
foreach edit $edits {
  lassign $edit number kind inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$kind eq "tie" && $net_name eq ""} {
    set net_name [nearest_tie $inst]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set touched $net_name 1
  dict set rewired $inst_name [[$inst getMaster] getName]
  lappend moved_pins [list $kind $inst_name $pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
  puts "eco: line $number, $inst_name/$pin_name from [lindex $moved_pins end 3] to $net_name"
}

# Check the touched nets and cells
# A net needs exactly one driver once it has a load, and every input of a
# rewired cell needs a net. A net left with a driver alone is listed.
proc net_ends {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[is_input $iterm]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  return [list $drivers $loads]
}
set dangling {}
set emptied {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  lassign [net_ends $net] drivers loads
  if {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    lappend faults "net $name has $loads loads and no driver"
  } elseif {$drivers == 0} {
    lappend emptied $name
  } elseif {$loads == 0} {
    lappend dangling $name
  }
}
dict for {inst_name master} $rewired {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[is_input $iterm] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "input $inst_name/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach fault $faults {
  puts "eco: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "eco: the connection list leaves [llength $faults] faults"
}
foreach name $emptied {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  dict unset touched $name
}
puts "eco: [llength $moved_pins] pins moved, [dict size $rewired] cells rewired, [dict size $touched] nets touched,\
  [llength $dangling] nets without a load, [llength $emptied] emptied nets removed"
step_done connect

# Time each new hop at SS before routing
# A moved input makes a hop from its net's driver, a moved output one to
# each load of its net. Wires are placement estimates, the constraints
# those of the functional mode with the clock tree built.
estimate_parasitics -placement
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Read the late arrivals at SS of a pin by clock edge and transition
proc late_arrivals {name} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $name] }
  set arrivals [dict create]
  foreach {all clock edge rise fall} [regexp -all -inline {\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)} $text] {
    foreach transition {rise fall} {
      set value [set $transition]
      if {[string is double -strict $value]} {
        dict set arrivals "$clock $edge $transition" $value
      }
    }
  }
  return $arrivals
}

# Read the worst setup slack at SS of the paths through a pin
proc setup_slack {name} {
  with_output_to_variable text {
    report_checks -through [get_pins $name] -corner slow -path_delay max -group_path_count 1 -format end
  }
  set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\)\s*$)} $text]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

set hops [dict create]
foreach entry $moved_pins {
  lassign $entry kind inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[$iterm isOutputSignal] && [is_input $other]} {
      dict set hops "[pin_name $iterm] [pin_name $other]" [list $kind $net $iterm $other]
    } elseif {[is_input $iterm] && [$other isOutputSignal]} {
      dict set hops "[pin_name $other] [pin_name $iterm]" [list $kind $net $other $iterm]
    }
  }
}
set table [open $reports.hops.rpt w]
puts $table "# hops of the moved pins at SS, functional mode, wires estimated from the placement"
puts $table "# wire is the late arrival at the load less that at the driver, slew the worst at the load over both corners,"
puts $table "# slacks the worst setup slack of the paths through the driver and through the load (none: no timed path)"
puts $table [join {net driver load distance_um fanout wire_ps load_slew_ps driver_slack_ps load_slack_ps} "\t"]
dict for {key hop} $hops {
  lassign $hop kind net driver load
  lassign [pin_point $driver] driver_x driver_y
  lassign [pin_point $load] load_x load_y
  set distance [format %.2f [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]]
  lassign [net_ends $net] drivers fanout
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} {
    set row [list [$net getName] [pin_name $driver] [pin_name $load] $distance $fanout tie - - -]
  } else {
    set wire "-"
    set driver_times [late_arrivals [pin_name $driver]]
    set load_times [late_arrivals [pin_name $load]]
    dict for {label time} $load_times {
      if {[dict exists $driver_times $label]} {
        set delay [expr {$time - [dict get $driver_times $label]}]
        if {$wire eq "-" || $delay > $wire} {
          set wire $delay
        }
      }
    }
    if {$wire ne "-"} {
      set wire [format %.1f $wire]
    }
    set slew [format %.1f [get_property [get_pins [pin_name $load]] slew_max]]
    set row [list [$net getName] [pin_name $driver] [pin_name $load] $distance $fanout $wire $slew \
      [setup_slack [pin_name $driver]] [setup_slack [pin_name $load]]]
  }
  puts $table [join $row "\t"]
  puts "eco: hop [join $row { }]"
}

# Give the worst setup slack at SS through each rewired cell
puts $table ""
puts $table "# worst setup slack at SS through the outputs of each rewired cell"
puts $table [join {cell master kind output net slack_ps} "\t"]
dict for {inst_name master} $rewired {
  set inst [$block findInst $inst_name]
  set kind [expr {[dict exists $new_cells $inst_name] ? "new" : [string match spare_* $inst_name] ? "spare" : "released"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set row [list $inst_name $master $kind [[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] [setup_slack [pin_name $iterm]]]
      puts $table [join $row "\t"]
      puts "eco: cell [join $row { }]"
    }
  }
}
close $table
puts "eco: [dict size $hops] hops timed, table in $reports.hops.rpt ([elapsed])"
step_done hops

# Route the touched nets
# Only their wires are taken off. The router may still shift a neighbour's
# wire to make room, which the change report counts. Antennas are cured
# with metal bridges alone, because a diode or repeater would be a new cell.
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: wires taken off $unwired of [dict size $touched] touched nets"
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
set_thread_count $::env(ECO_ROUTE_THREADS)
set route_arguments [list -output_drc $reports.drc.rpt -verbose 1 -bridge_antennas]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_arguments $option $::env($variable)
  }
}
detailed_route {*}$route_arguments
step_done route

# Count what the route left
set handle [open $reports.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports.antennas.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set routed [design_is_routed]
puts "eco: $violations routing violations, $antennas antenna violations, [llength $unrouted] unrouted nets"

# Check that every cell stayed
set added {}
set removed {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells $name] master x y orient status
  lassign [cell_state $inst] now_master now_x now_y now_orient now_status
  if {$now_master ne $master} {
    lappend resized "$name $master $now_master"
  }
  if {[list $now_x $now_y $now_orient $now_status] ne [list $x $y $orient $status]} {
    lappend moved "$name from $x $y $orient $status to $now_x $now_y $now_orient $now_status"
  }
}
dict for {name state} $cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Keep apart the new cells and the fillers that the method allows
# A new cell of the list, a new filler and a filler under a new cell are
# the only changes of the all-layer method.
set stray_added {}
foreach name $added {
  if {!([dict exists $new_cells $name] || ($method eq "all_layer" && [dict exists $new_fillers $name]))} {
    lappend stray_added $name
  }
}
set stray_removed {}
foreach name $removed {
  if {!($method eq "all_layer" && [dict exists $removed_fillers $name])} {
    lappend stray_removed $name
  }
}

# Sort the nets into new, touched and rerouted
set rerouted {}
set untouched_rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
    if {![dict exists $touched $name]} {
      lappend untouched_rerouted $name
    }
  }
}
step_done check

# Write the database, the DEF and the change report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
write_def $::env(ECO_OUTPUT_DEF)
set changes [open $reports.changes.rpt w]
puts $changes "eco $::env(ECO_NAME) from $::env(ECO_INPUT_ODB) with $::env(ECO_CONNECTIONS)"
puts $changes "lines [llength $edits]"
puts $changes "pins_moved [llength $moved_pins]"
puts $changes "cells_rewired [dict size $rewired]"
puts $changes "nets_created [dict size $new_nets]"
puts $changes "nets_removed [llength $emptied]"
puts $changes "nets_without_load [llength $dangling]"
puts $changes "nets_touched [dict size $touched]"
puts $changes "nets_rerouted [llength $rerouted]"
puts $changes "untouched_nets_rerouted [llength $untouched_rerouted]"
puts $changes "drc_violations $violations"
puts $changes "antenna_violations $antennas"
puts $changes "unrouted_nets [llength $unrouted]"
puts $changes "every_net_routed $routed"
puts $changes "cells_added [llength $added]"
puts $changes "cells_removed [llength $removed]"
puts $changes "cells_moved [llength $moved]"
puts $changes "cells_resized [llength $resized]"
if {$method eq "all_layer"} {
  puts $changes "method all_layer"
  puts $changes "new_cells [dict size $new_cells]"
  puts $changes "fillers_removed [dict size $removed_fillers]"
  puts $changes "fillers_added [dict size $new_fillers]"
}
dict for {name place} $new_places {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName] [join $place { }]"
}
dict for {inst_name master} $rewired {
  puts $changes "rewired $inst_name $master"
}
foreach entry $moved_pins {
  puts $changes "pin [join $entry { }]"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "touched $name"
}
foreach name $untouched_rerouted {
  puts $changes "rerouted $name"
}
foreach name $dangling {
  puts $changes "without_load $name"
}
foreach name $unrouted {
  puts $changes "unrouted $name"
}
dict for {name master_name} $removed_fillers {
  puts $changes "filler_removed $name $master_name"
}
dict for {name master_name} $new_fillers {
  puts $changes "filler_added $name $master_name"
}
foreach entry [concat $stray_added $stray_removed $moved $resized] {
  puts $changes "cell_changed $entry"
}
close $changes
step_done write

set times [open $reports.runtime.rpt w]
foreach entry $step_times {
  puts $times [format "%-10s %6d s" {*}$entry]
}
puts $times [format "%-10s %6d s" total [expr {[clock seconds] - $started}]]
close $times

# Fail on any change of a cell or a route left unclean
set problems {}
foreach {count label} [list [llength $stray_added] "cells added" [llength $stray_removed] "cells removed" \
    [llength $moved] "cells moved" [llength $resized] "cells resized" $violations "routing violations" \
    $antennas "antenna violations" [llength $unrouted] "unrouted nets"] {
  if {$count > 0} {
    lappend problems "$count $label"
  }
}
if {!$routed} {
  lappend problems "the design is not fully routed"
}
if {[llength $problems] > 0} {
  error "eco: FAIL [join $problems {, }], see $reports.changes.rpt"
}
if {$method eq "all_layer"} {
  puts "eco: PASS [llength $rerouted] nets rerouted, [dict size $new_cells] new cells, [dict size $removed_fillers]\
    fillers removed and [dict size $new_fillers] added, no released cell changed, wrote $::env(ECO_OUTPUT_ODB) ([elapsed])"
} else {
  puts "eco: PASS [llength $rerouted] nets rerouted, no cell changed, wrote $::env(ECO_OUTPUT_ODB) ([elapsed])"
}
