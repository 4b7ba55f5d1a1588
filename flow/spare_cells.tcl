# Spare cells

source [file join [file dirname [info script]] geometry.tcl]

# Group contents
# Each group holds gates for a metal-only ECO, tied low by its own tie
# cell: two inverters, two buffers, two NAND2, two NOR2, an AO22 that makes
# a two-input mux with one of the inverters, an XOR2 and a flop. RVT
# matches the bulk of the logic. The flop is a plain DFFHQN, because the
# stitch chains every SDFH, and spare flops stay off the chains.
set kinds {
  flop   DFFHQNx1_ASAP7_75t_R
  mux    AO22x1_ASAP7_75t_R
  xor    XOR2xp5_ASAP7_75t_R
  buf_0  BUFx2_ASAP7_75t_R
  buf_1  BUFx4_ASAP7_75t_R
  nand_0 NAND2x1_ASAP7_75t_R
  nand_1 NAND2x1_ASAP7_75t_R
  nor_0  NOR2x1_ASAP7_75t_R
  nor_1  NOR2x1_ASAP7_75t_R
  inv_0  INVx1_ASAP7_75t_R
  inv_1  INVx2_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
}
foreach {role name} $kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no master $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare: $name is banned by $pattern"
    }
  }
  set spare_master($role) $master
}

# Regions and group counts
# 48 groups of 12 cells make 576 instances, about 1.1% of the placed
# block, and put a group within about 14 um of any point of the free
# standard-cell area (about 18,000 um2, 375 um2 a group). The fill unit
# (west band and line buffers) and control (north centre, between the
# metadata columns) get more, as the design specification asks in its
# Floorplan section. The groups take about 59 um2, 0.23% of the core, so
# utilization at placement stays at 52%. Each entry is a name,
# a count and a box in um from the core's lower left corner, and a later
# region counts the groups of earlier ones.
set regions [list \
  control      6 [list [expr {$meta_x(left) + $slot_width}] [expr {$tag_y + $tag_height}] $meta_x(right) $core_height] \
  fill_band   12 [list 0 0 30 $core_height] \
  line_buffers 12 [list 30 0 $column_x(2) $core_height] \
  elsewhere   18 [list 0 0 $core_width $core_height]]

# Keep clear of the pin edges and the macros
# Port buffers sit along the edges, and the macro pins need room for
# their hold buffers, so a group centre stays 10 um from the core edge and
# 5 um from a macro, and no spare comes within 2 um of a macro.
set edge_margin 10.0
set macro_margin 5.0
set macro_clearance 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin] - [$core xMin]) / $dbu}] \
      [expr {double([$box yMin] - [$core yMin]) / $dbu}] \
      [expr {double([$box xMax] - [$core xMin]) / $dbu}] \
      [expr {double([$box yMax] - [$core yMin]) / $dbu}]]
  }
  if {[string match spare_* [$inst getName]]} {
    error "spare: [$inst getName] exists already"
  }
}

# List the candidate group centres
set step 1.08
set candidates {}
for {set x $edge_margin} {$x <= $core_width - $edge_margin} {set x [expr {$x + $step}]} {
  for {set y $edge_margin} {$y <= $core_height - $edge_margin} {set y [expr {$y + $step}]} {
    set clear 1
    foreach box $macros {
      lassign $box left bottom right top
      if {$x > $left - $macro_margin && $x < $right + $macro_margin &&
          $y > $bottom - $macro_margin && $y < $top + $macro_margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spare: [llength $candidates] candidate group centres"

# Spread the groups
# Each pick takes the candidate of the region farthest from every group
# chosen so far, so the groups spread evenly within and across regions.
proc spread {candidates chosen box count} {
  lassign $box left bottom right top
  set inside {}
  set nearest {}
  foreach point $candidates {
    lassign $point x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set distance 1e12
    foreach other $chosen {
      set distance [expr {min($distance, ($x - [lindex $other 0]) ** 2 + ($y - [lindex $other 1]) ** 2)}]
    }
    if {[llength $chosen] == 0} {
      set distance [expr {-(($x - ($left + $right) / 2.0) ** 2 + ($y - ($bottom + $top) / 2.0) ** 2)}]
    }
    lappend inside $point
    lappend nearest $distance
  }
  if {[llength $inside] < $count} {
    error "spare: only [llength $inside] candidates in $box for $count groups"
  }
  set picked {}
  for {set pick 0} {$pick < $count} {incr pick} {
    set best 0
    for {set index 1} {$index < [llength $inside]} {incr index} {
      if {[lindex $nearest $index] > [lindex $nearest $best]} {
        set best $index
      }
    }
    set point [lindex $inside $best]
    lappend picked $point
    lassign $point x y
    for {set index 0} {$index < [llength $inside]} {incr index} {
      lassign [lindex $inside $index] other_x other_y
      set distance [expr {($x - $other_x) ** 2 + ($y - $other_y) ** 2}]
      if {[llength $picked] == 1 && [llength $chosen] == 0 || $distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
    }
  }
  return $picked
}
set centres {}
set region_of {}
foreach {name count box} $regions {
  foreach point [spread $candidates $centres $box $count] {
    lappend centres $point
    lappend region_of $name
  }
  puts "spare: $count groups in $name"
}

# Collect the rows and what stands on them
# Rows are keyed by their lower edge, in database units from the die
# origin. Taps and macros are placed already, and the clearance around
# each macro counts as taken.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? round($macro_clearance * $dbu) : 0}]
  set first [expr {int(floor(double([$box yMin] - $grow - [$core yMin]) / $row_height))}]
  set last [expr {int(ceil(double([$box yMax] + $grow - [$core yMin]) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {[$core yMin] + $index * $row_height}] \
      [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
  }
}

# Find the free site nearest a point on one row
# The result is the site's x and the row's orientation, or nothing.
proc free_site {segments taken width target reach site_width} {
  set best {}
  foreach segment $segments {
    lassign $segment low high orient
    set first [expr {round(double($target - $low) / $site_width)}]
    for {set offset 0} {$offset <= $reach} {incr offset} {
      set found {}
      foreach index [list [expr {$first - $offset}] [expr {$first + $offset}]] {
        set x [expr {$low + $index * $site_width}]
        if {$x < $low || $x + $width > $high} {
          continue
        }
        set free 1
        foreach interval $taken {
          if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x
          break
        }
      }
      if {$found ne {}} {
        if {$best eq {} || abs($found - $target) < abs([lindex $best 0] - $target)} {
          set best [list $found $orient]
        }
        break
      }
    }
  }
  return $best
}

# Place, connect and protect each group
# Cells go to the nearest free sites of the centre's row and the rows
# next to it, take the row's orientation and are fixed (FIRM, which DEF
# writes as FIXED). The flop's clock joins core_clk ahead of the tree, so
# it becomes an ordinary sink with a constant input. The gates get
# dont_touch, the flop does not, since the tree builder must move its
# clock pin to a leaf buffer.
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
  error "spare: core_clk has no net"
}
set reach [expr {round(10.0 * $dbu / $site_width)}]
set group 0
set area 0.0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set target_x [expr {[$core xMin] + round($centre_x * $dbu)}]
  set target_y [expr {[$core yMin] + round($centre_y * $dbu)}]
  set centre_row [expr {[$core yMin] + ($target_y - [$core yMin]) / $row_height * $row_height}]
  set prefix [format "spare_%02d" $group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {role name} $kinds {
    set master $spare_master($role)
    set width [$master getWidth]
    set best {}
    foreach row_bottom [list $centre_row [expr {$centre_row + $row_height}] [expr {$centre_row - $row_height}]] {
      if {![dict exists $rows $row_bottom]} {
        continue
      }
      set row_taken [expr {[dict exists $taken $row_bottom] ? [dict get $taken $row_bottom] : {}}]
      set found [free_site [dict get $rows $row_bottom] $row_taken $width [expr {$target_x - $width / 2}] \
        $reach $site_width]
      if {$found eq {}} {
        continue
      }
      lassign $found x orient
      set cost [expr {abs($x + $width / 2 - $target_x) + 2 * abs($row_bottom - $centre_row)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_bottom $orient]
      }
    }
    if {$best eq {}} {
      error "spare: no free site for ${prefix}_$role near $centre_x $centre_y um"
    }
    lassign $best cost x row_bottom orient
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $row_bottom
    $inst setPlacementStatus FIRM
    dict lappend taken $row_bottom [list $x [expr {$x + $width}]]
    set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]

    # Tie the inputs and clock the flop
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        $iterm connect $tie_net
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {$role ne "flop"} {
      set_dont_touch [get_cells ${prefix}_$role]
    }
  }
  set_dont_touch [get_nets ${prefix}_low]
  incr group
}

# Connect the supplies
global_connect

# Check the result
set count 0
set flops 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr count
  if {[string match *_flop [$inst getName]]} {
    incr flops
  } elseif {![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "spare: [llength $loose] spare cells are not fixed or not dont_touch, such as [lindex $loose 0]"
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "spare: %d cells in %d groups, %d flops on core_clk, %.1f um2 (%.2f%% of the core)" \
  $count $group $flops $area [expr {100.0 * $area / $core_area}]]

# Check the supplies and the grid
source [file join [file dirname [info script]] supply_check.tcl]
