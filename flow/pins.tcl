# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set corner_keepout 2.0

proc bus_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

# Place ports along one edge
# Ports go in list order, top to bottom on the west and east edges and west
# to east on the others, evenly over the stretch from low to high. Layers
# take turns, and each pin goes to the nearest free track of its layer.
proc place_edge {ports edge low high layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
      set wanted [expr {round(($high - ($index + 0.5) * $step) * $dbu)}]
    } else {
      set tracks [$grid getGridX]
      set wanted [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set nearest [expr {round(double($wanted - [lindex $tracks 0]) / $pitch)}]
    set last [expr {[llength $tracks] - 1}]
    set best {}
    for {set offset 0} {$offset <= $last && $best eq {}} {incr offset} {
      foreach candidate [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
        if {$candidate >= 0 && $candidate <= $last && ![info exists used($layer_name,$candidate)]} {
          set best $candidate
          break
        }
      }
    }
    if {$best eq {}} {
      error "no free $layer_name track on the $edge edge for $port"
    }
    foreach neighbour [list [expr {$best - 1}] $best [expr {$best + 1}]] {
      set used($layer_name,$neighbour) 1
    }
    set best [lindex $tracks $best]
    set position [expr {double($best) / $dbu}]
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on the %-5s edge from %7.2f to %7.2f on %s" $count $edge $low $high $layers]
}

# Sort the ports by prefix
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base [bus_name $name]
  dict lappend groups $base $name
}
foreach base [dict keys $groups] {
  set bits {}
  foreach name [dict get $groups $base] {
    lappend bits [list [bus_bit $name] $name]
  }
  set ordered {}
  foreach pair [lsort -integer -decreasing -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  dict set groups $base $ordered
}

proc take {groups base} {
  if {![dict exists $groups $base]} {
    error "port $base is missing"
  }
  return [dict get $groups $base]
}

# Order the retire lanes
# Each lane of eight keeps its fields together, lane 0 at the top.
set lane_width {ret_valid 1 ret_eoi 1 ret_taken 1 ret_kind 3 ret_pc 48 ret_alt_pc 48 ret_uop 64}
set west_ports [concat [take $groups exe_redirect_valid] [take $groups exe_redirect_pc]]
for {set lane 0} {$lane < 8} {incr lane} {
  dict for {base width} $lane_width {
    foreach port [take $groups $base] {
      if {[bus_bit $port] / $width == $lane} {
        lappend west_ports $port
      }
    }
  }
}

# Order the decode packet
# Lanes 2r - 2 and 2r - 1 leave beside slot row r, where their banks are.
set east_top [concat [take $groups dec_valid] [take $groups dec_first] [take $groups dec_last] \
  [take $groups dec_mismatch] [take $groups dec_miss] [take $groups dec_pc]]
for {set row 1} {$row <= 4} {incr row} {
  set east_row($row) {}
  foreach lane [list [expr {2 * $row - 2}] [expr {2 * $row - 1}]] {
    foreach port [take $groups dec_uop] {
      if {[bus_bit $port] / 64 == $lane} {
        lappend east_row($row) $port
      }
    }
  }
}
set east_bottom [take $groups dec_next_pc]

# Order the predictor ports
set north_ports {}
foreach base {pred_fetch_valid pred_fetch_pc pred_rsp_valid pred_rsp_taken pred_upd_valid
              pred_upd_count pred_req_valid pred_req_pc} {
  set north_ports [concat $north_ports [take $groups $base]]
}

# Order the south ports
set register_ports {}
foreach base {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {
  set register_ports [concat $register_ports [take $groups $base]]
}
lappend register_ports "scan_in\[8\]" "scan_out\[8\]"
set clock_ports {core_rst_n core_clk scan_en}
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 4} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# Place the west edge
set low [expr {$core_y + $corner_keepout}]
set high [expr {$die_top - $corner_keepout}]
place_edge $west_ports west $low $high {M4 M6}

# Place the east edge
set row_top(1) [expr {$core_y + $row_y(1) + $slot_height}]
set row_top(5) [expr {$core_y + $row_y(4)}]
for {set row 2} {$row <= 4} {incr row} {
  set row_top($row) [expr {$core_y + $row_y($row) + $slot_height}]
}
place_edge $east_top east $row_top(1) [expr {$die_top - $corner_keepout}] {M4 M6}
for {set row 1} {$row <= 4} {incr row} {
  place_edge $east_row($row) east $row_top([expr {$row + 1}]) $row_top($row) {M4 M6}
}
place_edge $east_bottom east [expr {$core_y + $corner_keepout}] $row_top(5) {M4 M6}

# Place the north edge above the metadata block
set meta_west [expr {$core_x + $meta_x(left)}]
set meta_east [expr {$core_x + $meta_x(right) + $slot_width}]
place_edge $north_ports north $meta_west $meta_east {M5}

# Place the south edge
# The register port sits under the metadata block and the clock enters at
# the middle of the core.
set middle [expr {$core_x + $core_width / 2}]
place_edge $scan_west south [expr {$core_x + $corner_keepout}] [expr {$meta_west - 2.0}] {M5}
place_edge $register_ports south $meta_west $meta_east {M5}
place_edge $clock_ports south [expr {$middle - 3.0}] [expr {$middle + 3.0}] {M5}
place_edge $scan_east south [expr {$middle + 10.0}] [expr {$die_right - $corner_keepout}] {M5}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
