# New cells of the all-layer ECO

# Create each new cell centred on its point
set db [ord::get_db]
set points [dict create]
dict for {name entry} $new_cells {
  lassign [lrange $entry 1 end] master_name x_um y_um
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  dict set points $name [list $x $y]
}

# Take out the fillers around the points
# The legalizer treats every filler as a fixed cell, so the fillers within
# the window of each point are taken out, and each comes back under its
# own name unless a new cell covers it.
set window [expr {round($::env(ECO_CELL_WINDOW_UM) * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict for {name point} $points {
    lassign $point x y
    if {[$box xMin] < $x + $window && $x - $window < [$box xMax] && [$box yMin] < $y + $window &&
        $y - $window < [$box yMax]} {
      dict set taken [$inst getName] [list $inst [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      break
    }
  }
}
dict for {name filler} $taken {
  odb::dbInst_destroy [lindex $filler 0]
}
puts "eco: [dict size $taken] fillers taken out within $::env(ECO_CELL_WINDOW_UM) um of [dict size $points] points"

# Legalize the new cells alone
# Every other cell is locked for the legalizer and gets its own status
# back afterwards, so only new cells move.
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set failed [catch {detailed_placement} message]
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
if {$failed} {
  error "eco: the new cells found no legal sites within $::env(ECO_CELL_WINDOW_UM) um of their points: $message"
}

# Measure how far each new cell went from its point
set new_places [dict create]
set covers {}
dict for {name point} $points {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend covers $box
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $dbu}]
  dict set new_places $name [list [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [format %.3f $distance]]
  puts "eco: new cell $name [[$inst getMaster] getName] at [lrange [dict get $new_places $name] 0 1] um,\
    [format %.3f $distance] um from its point"
}

# Put back the fillers that no new cell covers
set removed_fillers [dict create]
dict for {name filler} $taken {
  lassign [lrange $filler 1 end] master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $covers {
    if {$x < [$box xMax] && [$box xMin] < $right && $y < [$box yMax] && [$box yMin] < $top} {
      set covered 1
      break
    }
  }
  if {$covered} {
    dict set removed_fillers $name $master_name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Fill the gaps beside the new cells
# The released layout is filled everywhere else, so every new filler must
# lie where removed fillers were.
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
set new_fillers [dict create]
set stray_fillers {}
foreach inst [$block getInsts] {
  if {![string match ${prefix}FILLER_* [$inst getName]]} {
    continue
  }
  dict set new_fillers [$inst getName] [[$inst getMaster] getName]
  set box [$inst getBBox]
  set covered 0
  dict for {name removed} $removed_fillers {
    lassign [lrange [dict get $taken $name] 2 3] x y
    if {$y == [$box yMin]} {
      set right [expr {$x + [[$db findMaster $removed] getWidth]}]
      incr covered [expr {max(0, min($right, [$box xMax]) - max($x, [$box xMin]))}]
    }
  }
  if {$covered != [$box getDX]} {
    lappend stray_fillers [$inst getName]
  }
}
if {[llength $stray_fillers] > 0} {
  error "eco: [llength $stray_fillers] new fillers lie where no filler was removed, such as [lindex $stray_fillers 0]"
}
global_connect
if {[catch {check_placement -verbose} message]} {
  error "eco: the placement is not legal after the new cells and fill: $message"
}
puts "eco: [dict size $removed_fillers] fillers under the new cells removed,\
  [expr {[dict size $taken] - [dict size $removed_fillers]}] put back, [dict size $new_fillers] new fillers"
