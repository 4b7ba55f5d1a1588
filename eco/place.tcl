# New cell placement

# Gather the nets of the new cells
# Nets with more than 40 pins, supply, clock and scan enable nets pull no
# cell, since their pins spread over the die. Each other net pulls its new
# cells to the mean of its other pins. A leaf buffer for load follows its
# new loads alone, since such buffers beside their drivers, where the rows
# are full, left the detailed router with hundreds of violations after 20
# minutes.
set fanout_limit 40
set is_new [dict create]
foreach name $added {
  dict set is_new $name 1
}
set scan_port_net [[$block findBTerm $::env(ECO_SCAN_ENABLE)] getNet]
set cell_nets [dict create]
set net_fixed [dict create]
set net_new [dict create]
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net eq $scan_port_net} {
      continue
    }
    if {[dict exists $leaf_buffers $name] && [$iterm isInputSignal]} {
      continue
    }
    set pins [llength [$net getITerms]]
    if {$pins > $fanout_limit} {
      continue
    }
    set net_name [$net getName]
    dict lappend cell_nets $name $net_name
    if {[dict exists $net_new $net_name]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    set movers {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend movers [$other_inst getName]
      } else {
        lassign [centre $other_inst] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    dict set net_fixed $net_name [list $x $y $count]
    dict set net_new $net_name [lsort -unique $movers]
  }
}

# Find each new cell's place by repeated averaging
# A leaf buffer for slack stays beside its driver. Cells whose nets reach
# no placed pin take the place of their neighbours as it settles, so the
# loop runs until few cells still move.
set spot [dict create]
dict for {name driver} $anchors {
  dict set spot $name [centre $driver]
}
for {set round 0} {$round < 50} {incr round} {
  set moved 0
  foreach name $added {
    if {![dict exists $cell_nets $name] || [dict exists $anchors $name]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set votes 0
    foreach net_name [dict get $cell_nets $name] {
      lassign [dict get $net_fixed $net_name] x y count
      foreach other [dict get $net_new $net_name] {
        if {$other ne $name && [dict exists $spot $other]} {
          lassign [dict get $spot $other] other_x other_y
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + double($x) / $count}]
        set sum_y [expr {$sum_y + double($y) / $count}]
        incr votes
      }
    }
    if {$votes > 0} {
      set place [list [expr {round($sum_x / $votes)}] [expr {round($sum_y / $votes)}]]
      if {![dict exists $spot $name] || [dict get $spot $name] ne $place} {
        incr moved
      }
      dict set spot $name $place
    }
  }
  if {$moved < [llength $added] / 200} {
    break
  }
}
puts "eco: placement spots settled after [expr {$round + 1}] rounds"

# Spread the spots over free room
# The spots crowd where the copied logic's leaves lie, which left the
# detailed router thousands of violations there. Bins of 5.4 um take new
# cells up to a share of their free row area, and a cell whose bin is
# full goes to the centre of the nearest bin with room.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(5.4 * $dbu)}]
set room [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$site getWidth] * [$row getSiteCount]}]
  set row_bin [expr {($row_y + [$site getHeight] / 2) / $bin}]
  for {set x $row_x} {$x < $row_end} {set x $next} {
    set next [expr {min(($x / $bin + 1) * $bin, $row_end)}]
    dict incr room "[expr {$x / $bin}] $row_bin" [expr {($next - $x) * [$site getHeight]}]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
    lassign [centre $inst] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {[dict exists $room $key]} {
      set master [$inst getMaster]
      dict incr room $key [expr {-[$master getWidth] * [$master getHeight]}]
    }
  }
}
dict for {key area} $room {
  dict set room $key [expr {max(0, $area) * $::env(ECO_ROOM_SHARE)}]
}
set spread 0
foreach name $added {
  if {![dict exists $spot $name]} {
    continue
  }
  set master [[$block findInst $name] getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  lassign [dict get $spot $name] x y
  set home_x [expr {$x / $bin}]
  set home_y [expr {$y / $bin}]
  set chosen ""
  for {set ring 0} {$ring < 40 && $chosen eq ""} {incr ring} {
    set best -1
    for {set bin_x [expr {$home_x - $ring}]} {$bin_x <= $home_x + $ring} {incr bin_x} {
      for {set bin_y [expr {$home_y - $ring}]} {$bin_y <= $home_y + $ring} {incr bin_y} {
        if {max(abs($bin_x - $home_x), abs($bin_y - $home_y)) != $ring} {
          continue
        }
        set key "$bin_x $bin_y"
        if {![dict exists $room $key] || [dict get $room $key] < $area} {
          continue
        }
        set distance [expr {abs(($bin_x + 0.5) * $bin - $x) + abs(($bin_y + 0.5) * $bin - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set chosen $key
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "eco: no bin within 40 of $name has room for it"
  }
  dict set room $chosen [expr {[dict get $room $chosen] - $area}]
  if {$chosen ne "$home_x $home_y"} {
    lassign $chosen bin_x bin_y
    dict set spot $name [list [expr {round(($bin_x + 0.5) * $bin)}] [expr {round(($bin_y + 0.5) * $bin)}]]
    incr spread
  }
}
puts "eco: $spread cells moved to bins with room"

# Put each cell at its spot, inside the core
set core [$block getCoreArea]
set stray {}
foreach name $added {
  set inst [$block findInst $name]
  if {[dict exists $spot $name]} {
    lassign [dict get $spot $name] x y
  } else {
    lappend stray $name
    lassign [centre $sibling] x y
  }
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[llength $stray] > 0} {
  puts "eco: [llength $stray] cells had no placed neighbour and start at the clock sibling, such as [lindex $stray 0]"
}

# Legalize the new cells alone
# Every released cell is locked for the legalizer and gets its own status
# back afterwards, so only new cells move.
proc legalize_new {} {
  set block [ord::get_db_block]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $::is_new [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}
legalize_new

# Count the released cells that moved
proc count_moved {} {
  set moved {}
  dict for {name state} $::placed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2])} {
      lappend moved $name
    }
  }
  return $moved
}
set moved [count_moved]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] released cells moved in legalization, such as [lindex $moved 0]"
}

# Measure how far legalization took the new cells from their spots
set total 0
set worst 0
foreach name $added {
  if {[dict exists $spot $name]} {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    lassign [dict get $spot $name] spot_x spot_y
    set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
    incr total $distance
    set worst [expr {max($worst, $distance)}]
  }
}
puts [format "eco: %d new cells legal, %.2f um from their spots on average, %.2f um at most" [llength $added] \
  [expr {double($total) / max(1, [llength $added]) / $dbu}] [expr {double($worst) / $dbu}]]
