# Routing, repair and fill of the ECO

# Find the nets whose pins changed since a record
proc changed_nets {record} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $record $name] || [dict get $record $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc record_connections {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set record [$net getName] [net_pins $net]
    }
  }
  return $record
}

# Take the wires off changed nets
proc unroute {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Route the nets without wires
# The router can stop on a pin without an access point (DRT-1231), also on
# a net that the ECO did not touch. The wires of the nets on the cells
# that the message names are then taken off too and the route is run
# again, and every signal wire only if the message names none.
proc route_changed {label} {
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $::reports.$label.congestion.rpt
  set arguments [list -output_drc $::reports.$label.drc.rpt -verbose 1]
  if {[info exists ::env(ECO_ROUTE_THREADS)]} {
    set_thread_count $::env(ECO_ROUTE_THREADS)
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      break
    }
    if {![regexp {DRT-1231} $message] || $attempt > 3} {
      error $message
    }
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
      set inst [$block findInst $word]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
      set net [$block findNet $word]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $word $net
      }
    }
    if {[dict size $nets] == 0} {
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "eco: the router found a pin without access (DRT-1231), so [unroute $nets] more nets are routed again"
    lappend ::untouched_reroutes [dict size $nets]
  }

  # Go on from the wires while the violations fall
  set count [drc_count $::reports.$label.drc.rpt]
  for {set round 1} {$count > 0 && $round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    detailed_route {*}$arguments
    set last $count
    set count [drc_count $::reports.$label.drc.rpt]
    puts "eco: routing round $round of $label left $count violations ([elapsed])"
    if {$count >= $last} {
      break
    }
  }
  if {[repair_antennas]} {
    detailed_route {*}$arguments
    set count [drc_count $::reports.$label.drc.rpt]
  }
  set_thread_count $::env(NUM_CORES)
  check_antennas -report_file $::reports.$label.antennas.rpt
  set ::drc_violations $count
  set ::routed [design_is_routed]
  puts "eco: $label left $count routing violations, [expr {$::routed ? {every net routed} : {nets unrouted}}]"
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Capture a timing report as text
proc checks_text {arguments} {
  set scratch $::reports.checks.tmp
  report_checks {*}$arguments > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  return $text
}

# Read the slack of the worst path in a report
proc report_slack {arguments} {
  set text [checks_text [concat $arguments -group_path_count 1 -format end]]
  set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\)\s*$)} $text]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# Count the endpoints that miss a check
proc failing_endpoints {delay corner {through {}}} {
  set arguments [list -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -format end]
  if {[llength $through] > 0} {
    lappend arguments -through $through
  }
  return [regexp -all {\(VIOLATED\)} [checks_text $arguments]]
}

# Report setup, hold and limits at both corners
# The whole design and the paths through the new logic are counted apart,
# since repairs may only touch the latter.
proc report_violations {name} {
  set through [new_pins]
  set figures [open $::reports.$name.rpt w]
  puts $figures "eco $name"
  set new_failing 0
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts $figures [format "%s_wns_%s_ps %.1f" $check $corner [worst_slack -$delay -corner $corner]]
      puts $figures [format "%s_tns_%s_ps %.1f" $check $corner [total_negative_slack -$delay -corner $corner]]
      puts $figures [format "%s_failing_%s %d" $check $corner [failing_endpoints $delay $corner]]
      set failing [failing_endpoints $delay $corner $through]
      incr new_failing $failing
      puts $figures [format "%s_new_logic_wns_%s_ps %s" $check $corner \
        [report_slack [list -path_delay $delay -corner $corner -through $through]]]
      puts $figures [format "%s_new_logic_failing_%s %d" $check $corner $failing]
    }
  }
  set limits 0
  foreach {check count} [list max_slew [sta::max_slew_violation_count] \
      max_capacitance [sta::max_capacitance_violation_count] max_fanout [sta::max_fanout_violation_count]] {
    incr limits $count
    puts $figures "${check}_violations $count"
  }
  puts $figures "new_logic_failing_endpoints $new_failing"
  close $figures

  set paths $::reports.${name}_paths.rpt
  file delete $paths
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -through $through -group_path_count 3 \
        -fields {slew cap fanout} >> $paths
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

  # Note the nets of the limit violators, which the next repair may change
  set ::limit_nets [dict create]
  set scratch $::reports.limits.tmp
  report_check_types -max_slew -max_capacitance -violators > $scratch
  set handle [open $scratch]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)\s*$} $line -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
          dict set ::limit_nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  file delete $scratch
  puts "eco: $name, $new_failing failing endpoints through new logic, $limits limit violations,\
    figures in $::reports.$name.rpt ([elapsed])"
  return [expr {$new_failing + $limits}]
}

proc new_pins {} {
  set pins {}
  foreach name $::added {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Route the ECO
# A released net that the router takes a longer way round can go past the
# slew limit (net604 in release 1.1's runs eco1-1 and eco1-4, up to 5%
# over). After the rounds on the new and touched nets, one more round
# repairs the nets of such limit violators alone. Joined to the other
# rounds, they stopped setup repair after a few resized cells (eco1-5).
set limit_nets [dict create]
set untouched_reroutes {}
set touched [changed_nets $connections]
set unrouted [unroute $touched]
puts "eco: [dict size $touched] nets new or touched, wires taken off $unrouted of them ([elapsed])"
route_changed route
step_done route
extract_corners route
set violations [report_violations route]
step_done timing

# Repair the new and touched nets
# Every other net and every released cell is dont_touch while the repairs
# run, so that the released logic and clock tree stay as they are.
# Setup is repaired as well as slew and hold, because the copied cones
# come from synthesis with the small cells that the flow's repairs size up
# in a full run. The hold cells are offered to the hold repair alone, as
# in the flow.
set repaired {}
set put_back 0
set rounds $::env(ECO_REPAIR_ROUNDS)
for {set round 1} {$violations > 0 && $round <= $rounds + 1} {incr round} {
  set slew_only [expr {$round > $rounds}]
  if {$slew_only && [dict size $::limit_nets] == 0} {
    break
  }
  set routed [record_connections]
  if {$slew_only} {
    set free $::limit_nets
    puts "eco: repair round $round for [dict size $free] nets over a limit alone"
  } else {
    set free [changed_nets $connections]
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  puts "eco: repair round $round, [llength $held_nets] nets and [llength $held_cells] cells held"

  global_route -start_incremental
  repair_design
  if {!$slew_only} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    set hold_cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    set_dont_use $hold_cells
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

  # Take out repair buffers that hold only released loads
  # Setup repair speeds a new path from a released net by moving the net's
  # released loads behind a buffer, which cost a released path 27 ps in
  # release 1.1's run eco1-1. The loads go back onto the released net.
  set unbuffered 0
  foreach inst [expr {$slew_only ? {} : [$block getInsts]}] {
    set name [$inst getName]
    if {[dict exists $placed $name] || [dict exists $is_new $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$inst getITerms]] > 4} {
      continue
    }
    set source [$input getNet]
    set target [$output getNet]
    if {$source eq "NULL" || $target eq "NULL" || ![dict exists $connections [$source getName]]} {
      continue
    }
    set loads {}
    set released 1
    foreach iterm [$target getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {![dict exists $placed [[$iterm getInst] getName]] || [$target getBTerms] ne ""} {
        set released 0
      }
      lappend loads $iterm
    }
    if {!$released || [llength $loads] == 0} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $target
    incr unbuffered
  }
  puts "eco: $unbuffered repair buffers with only released loads taken out"

  # Sort the repairs into new and resized cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] && ![dict exists $is_new $name]} {
      lappend added $name
      lappend repaired [list $name [[$inst getMaster] getName]]
      dict set is_new $name 1
    }
  }
  set gone {}
  foreach name $added {
    if {[$block findInst $name] eq "NULL"} {
      lappend gone $name
      dict unset is_new $name
    }
  }
  if {[llength $gone] > 0} {
    set kept {}
    foreach name $added {
      if {[lsearch -exact $gone $name] < 0} {
        lappend kept $name
      }
    }
    set added $kept
    puts "eco: the repairs removed [llength $gone] new cells"
  }
  set resized {}
  dict for {name state} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $state 0]} {
      lappend resized "$name [lindex $state 0] [[$inst getMaster] getName]"
    }
  }
  if {[llength $resized] > 0} {
    error "eco: the repairs resized [llength $resized] released cells, such as [lindex $resized 0]"
  }

  # Put back the released cells that the repairs moved
  # The repairs move cells along late paths even under dont_touch. Each
  # goes back to its site, and the legalizer clears the new cells off it.
  set returned 0
  dict for {name state} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2])} {
      $inst setOrient [lindex $state 2]
      $inst setLocation {*}[lindex $state 1]
      incr returned
    }
  }
  puts "eco: $returned released cells that the repairs moved are back in their sites"
  incr put_back $returned
  legalize_new
  set moved [count_moved]
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] released cells moved after the repairs, such as [lindex $moved 0]"
  }
  set changed [changed_nets $routed]
  puts "eco: repairs so far added [llength $repaired] cells, [dict size $changed] nets changed,\
    wires taken off [unroute $changed] ([elapsed])"
  step_done repair_$round
  route_changed repair_$round
  extract_corners repair_$round
  set violations [report_violations repair_$round]
  step_done route_$round
}

# Put the fill back
# A recorded filler returns under its name and place unless a new cell
# covers part of it. The gaps left beside new cells get new fillers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set covered [dict create]
foreach name $added {
  set box [[$block findInst $name] getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend covered $y [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set overlap 0
  if {[dict exists $covered $y]} {
    set right [expr {$x + [$master getWidth]}]
    foreach span [dict get $covered $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
set before [llength [$block getInsts]]
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
set new_fillers [expr {[llength [$block getInsts]] - $before}]
global_connect
if {[catch {check_placement -verbose} message]} {
  error "eco: the placement is not legal after fill: $message"
}
puts "eco: $restored fillers put back, [llength $dropped] left out under new cells, $new_fillers new ([elapsed])"
step_done fill

# Check that no released cell moved
set moved [count_moved]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] released cells moved, such as [lindex $moved 0]"
}

# Measure the clock gates that ECO_CLOCK_GATES names
# Insertion is the latest clock arrival at a gate's flops, and the slew
# the worst at its output, both over the two corners.
set gates [open $reports.clock.rpt w]
puts $gates [format "%-40s %-22s %6s %9s %9s %9s" gate master flops slew_ps insert_min insert_max]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $::env(ECO_CLOCK_GATES) [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set output [[$inst findITerm GCLK] getNet]
  set arrivals {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $gates [format "%-40s %-22s %6d %9.1f %9.1f %9.1f" $name [[$inst getMaster] getName] [llength $arrivals] \
    [get_property [get_pins "$name/GCLK"] slew_max] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $gates
puts "eco: clock gates measured, see $reports.clock.rpt"

# List the changes
set changes [open $reports.changes.rpt w]
puts $changes "cells_added [llength $added]"
puts $changes "cells_swept [llength $swept]"
puts $changes "repair_cells [llength $repaired]"
puts $changes "moved 0"
puts $changes "placement_legal 1"
puts $changes "put_back_after_repair $put_back"
puts $changes "drc_violations $drc_violations"
puts $changes "every_net_routed $routed"
puts $changes "nets_new_or_touched [dict size [changed_nets $connections]]"
puts $changes "fillers_restored $restored"
puts $changes "fillers_dropped [llength $dropped]"
puts $changes "fillers_new $new_fillers"
puts $changes "untouched_nets_rerouted [expr [join [concat 0 $untouched_reroutes] +]]"
foreach name $added {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $swept {
  puts $changes "swept [join $entry]"
}
close $changes
