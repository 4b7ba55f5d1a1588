# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set register_chain 8
set chain_limit 1000

# Follow a pin back to a port
# The walk passes buffers and inverters, and clock gates when through_gates
# is set. It returns the port name, the driving flop as flop:NAME, or an
# empty string.
proc driving_source {iterm through_gates} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return "flop:[$inst getName]"
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the load net behind an input port
# Port buffering leaves a single buffer on the port net; its output is the
# net that the logic reads. An input that the netlist left unread, as a
# scan input is, got no buffer, so it gets one here beside its pin.
proc port_load_net {bterm name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_beside_pin $buffer $bterm
    return $buffered
  }
  return $net
}

# Place a cell at a port pin, inside the core
proc place_beside_pin {inst bterm} {
  set block [ord::get_db_block]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Give an output pin a net
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a U
# The chain climbs the west half of its stripe and comes down the east
# half, in bands that alternate direction, so both ends lie at the south.
proc u_order {flops band} {
  if {[llength $flops] == 0} {
    return {}
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Collect the scan flops by clock
set domains [dict create]
set first_stages [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [driving_source [$inst findITerm CLK] 1]
    dict set clock_of [$inst getName] $clock
    lassign [centre $inst] x y
    dict lappend domains $clock [list $inst $x $y]
  }
}
dict for {clock flops} $domains {
  puts [format "scan: %6d flops on %s" [llength $flops] $clock]
  if {$clock ni {core_clk reg_clk}} {
    error "[llength $flops] scan flops are clocked from '$clock', not core_clk or reg_clk"
  }
}

# Mark synchronizer first stages
# A first stage samples a reset port, or a flop of the other clock, with
# nothing but buffers between.
dict for {clock flops} $domains {
  foreach flop $flops {
    set inst [lindex $flop 0]
    set source [driving_source [$inst findITerm D] 0]
    if {[string match *_rst_n $source]} {
      dict set first_stages [$inst getName] $source
    } elseif {[string match flop:* $source]} {
      set from [string range $source 5 end]
      if {[dict get $clock_of $from] ne $clock} {
        dict set first_stages [$inst getName] $source
      }
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Order flops by nearest neighbour
# Each step takes the nearest flop left, starting from the given point.
# Within a gate group this gave 8% less scan wire than a U over the group
# (runs full-7 and trial-15), and a first global route with fewer edges
# over capacity.
proc nearest_order {flops start} {
  lassign $start here_x here_y
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst here_x here_y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}
set core_box [$block getCoreArea]

# Group the core flops by clock gate
# A link between two gates' subtrees sees their skew, and such links took
# most of the scan links' hold cells when the chains ran by place alone
# (run full-6). A flop whose clock pin no gate drives joins the free group.
set gates [dict create]
foreach flop [dict get $domains core_clk] {
  set driver [[[lindex $flop 0] findITerm CLK] getNet]
  set gate free
  if {$driver ne "NULL"} {
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
        set gate [[$candidate getInst] getName]
      }
    }
  }
  dict lappend gates $gate $flop
}
puts "scan: core flops behind [dict size $gates] clock gate groups"

# Split the core flops into chains
# Groups follow each other west to east by their mean place, each in a U
# of its own, and the chains cut that sequence into equal counts, taking
# scan ports in the same order.
set band [expr {4.32 * $dbu}]
set keyed {}
dict for {gate flops} $gates {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 1]
  }
  lappend keyed [list [expr {double($sum) / [llength $flops]}] $gate]
}
set sequence {}
set here [list [$core_box xMin] [$core_box yMin]]
foreach entry [lsort -real -index 0 $keyed] {
  set order [nearest_order [dict get $gates [lindex $entry 1]] $here]
  lappend sequence {*}$order
  set here [centre [lindex $order end]]
}
set chains [dict create]
set per_chain [expr {([llength $sequence] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $sequence [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
if {[dict exists $domains reg_clk]} {
  dict set chains $register_chain [u_order [dict get $domains reg_clk] $band]
}

# Keep first stages off the chain ends
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
    dict set chains $chain $order
  }
}

# Stitch the chains
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $chain is missing"
  }
  set previous [port_load_net $scan_in "scan_chain_${chain}_in"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
  }

  # Hand the port from its tie cell to the last flop
  # A port that kept no buffer, because a tie drove it, gets one.
  set load $scan_out
  set net [$scan_out getNet]
  while {1} {
    set driver ""
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set load [$inst findITerm A]
      set net [$load getNet]
    } elseif {[string match TIE* $master]} {
      break
    } else {
      error "scan_out\[$chain\] is driven by [$inst getName] ($master), not a tie cell"
    }
  }
  $load disconnect
  if {$load eq $scan_out} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    place_beside_pin $buffer $scan_out
  } else {
    $load connect $previous
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Build the scan enable tree
# Leaf buffers drive up to 24 enables each, and branch buffers up to 12
# leaves, both at the centre of what they drive.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer -index 1 $items]
  set ys [lsort -integer -index 2 $items]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

proc drive_group {items master name input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $input_net
  set x 0
  set y 0
  foreach item $items {
    lassign $item iterm item_x item_y
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    incr x $item_x
    incr y $item_y
  }
  set count [llength $items]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Gather the enables behind the buffers and inverter pairs that placement
# put in, and take those cells out.
set enable_net [port_load_net [$block findBTerm scan_en] scan_en]
set sinks {}
set old_buffers {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet] $inverted
      lappend old_buffers $inst
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      lappend old_buffers $inst
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] ($master) inverted"
    } else {
      lassign [centre $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaves {}
set number 0
foreach group [split_by_place $sinks 24] {
  set buffer [drive_group $group $leaf_master "scan_en_leaf_$number" $enable_net]
  lassign [centre $buffer] x y
  lappend leaves [list [$buffer findITerm A] $x $y]
  incr number
}
set branches 0
foreach group [split_by_place $leaves 12] {
  drive_group $group $branch_master "scan_en_branch_$branches" $enable_net
  incr branches
}
global_connect
puts "scan: scan_en drives [llength $sinks] enables through $number leaf and $branches branch buffers, replacing [llength $old_buffers]"

# Report the chains
# SDFH has only QN, so each flop inverts: a chain of odd length delivers
# scan_in inverted at scan_out.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# chain port_in port_out clock length inverting"
set longest 0
dict for {chain order} $chains {
  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  set clock [dict get $clock_of [[lindex $order 0] getName]]
  set inverting [expr {$length % 2 == 1 ? "yes" : "no"}]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $length $inverting"
  puts [format "scan: chain %d on %-8s %4d flops, inverting %s" $chain $clock $length $inverting]
}
puts $report "# chain position flop first_stage"
dict for {chain order} $chains {
  set position 0
  foreach inst $order {
    set first [expr {[dict exists $first_stages [$inst getName]] ? "yes" : "no"}]
    puts $report "flop $chain $position [$inst getName] $first"
    incr position
  }
}
close $report
if {$longest > $chain_limit} {
  error "the longest chain holds $longest flops, over $chain_limit"
}
