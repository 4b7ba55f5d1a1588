# Clock and scan of the new registers

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set best ""
  set best_distance -1
  foreach candidate $candidates {
    set distance [distance $inst $candidate]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Join the clock pins to the tree
# A new gate takes the clock net of its sibling gate. A flop that the
# netlist clocks from the port takes the leaf net of the nearest flop that
# shares that clock in the netlist.
foreach entry $clock_joins {
  set candidates {}
  foreach name [lrange $entry 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: clock candidate $name is not in the layout"
    }
    lappend candidates $inst
  }
  lassign $entry name pin
  set inst [$block findInst $name]
  set source [nearest $inst $candidates]
  set net [[$source findITerm CLK] getNet]
  join_pin $inst $pin $net
  puts "eco: clock of $name joins [$net getName], the clock net of [$source getName]"
}

# Join the scan enables like the neighbours
# Each new scan flop takes the enable net of the nearest released scan flop,
# and each new gate that of the nearest released gate, so that the added
# load spreads over the leaves of the enable tree.
set released_flops {}
set released_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend released_flops $inst
    } elseif {[string match ICG* $master]} {
      lappend released_gates $inst
    }
  }
}
set new_flops {}
foreach entry $new_registers {
  lassign $entry name master kind
  set inst [$block findInst $name]
  if {$kind eq "flop"} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "eco: new flop $name is a [[$inst getMaster] getName], not a scan flop"
    }
    lappend new_flops $inst
    set source [nearest $inst $released_flops]
  } else {
    set source [nearest $inst $released_gates]
  }
  join_pin $inst SE [[$source findITerm SE] getNet]
}
puts "eco: scan enables joined for [llength $new_registers] new registers"

# Read the released chains
set chain_clock [dict create]
set chain_length [dict create]
set chain_flops [dict create]
set chain_lines {}
set handle [open $::env(ECO_BASE_CHAINS)]
while {[gets $handle line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    chain {
      lassign $words - chain port_in port_out clock length
      dict set chain_clock $chain $clock
      dict set chain_length $chain $length
    }
    flop {
      lassign $words - chain position name
      dict set chain_flops $chain $position $name
    }
  }
  lappend chain_lines $line
}
close $handle

# Choose the chain
# The new flops join one chain of their own clock, because a chain that
# changes clock needs a lockup latch between the two parts. With the
# setting auto that is the shortest such chain.
set clocks [lsort -unique [lmap inst $new_flops {dict get $register_clock [$inst getName]}]]
if {[llength $clocks] != 1} {
  error "eco: the new flops are clocked from [join $clocks {, }], not one clock"
}
set clock [lindex $clocks 0]
set chain $::env(ECO_SCAN_CHAIN)
if {$chain eq "auto"} {
  set chain ""
  dict for {index length} $chain_length {
    if {[dict get $chain_clock $index] eq $clock && ($chain eq "" || $length < [dict get $chain_length $chain])} {
      set chain $index
    }
  }
  if {$chain eq ""} {
    error "eco: no released chain runs on $clock"
  }
} elseif {![dict exists $chain_clock $chain] || [dict get $chain_clock $chain] ne $clock} {
  error "eco: chain $chain is not a released chain on $clock, the new flops' clock"
}
set old_length [dict get $chain_length $chain]
puts "eco: the new flops join chain $chain on $clock ($old_length flops)"

# Find the chain's last flop and the pin that it feeds towards the port
set last [$block findInst [dict get $chain_flops $chain [expr {$old_length - 1}]]]
set scan_out [$block findBTerm "scan_out\[$chain\]"]
set net [$scan_out getNet]
set port_load ""
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: scan_out\[$chain\] has no driver"
  }
  if {$driver eq $last} {
    break
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "eco: scan_out\[$chain\] is reached from [$driver getName], not from the reported last flop"
  }
  set port_load [$driver findITerm A]
  set net [$port_load getNet]
}
if {$port_load eq ""} {
  error "eco: scan_out\[$chain\] has no buffer after its last flop"
}

# Order the new flops from the last flop on
# Each step takes the nearest flop left. A synchronizer first stage never
# ends the chain.
set order {}
set here $last
set left $new_flops
while {[llength $left] > 0} {
  set next [nearest $here $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here $next
}
for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
  if {[lsearch -exact $first_stages [[lindex $order $index] getName]] < 0} {
    break
  }
}
if {$index < 0} {
  error "eco: every new flop is a synchronizer first stage"
}
set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

# Stitch them before the scan output
set previous [[$last findITerm QN] getNet]
foreach inst $order {
  join_pin $inst SI $previous
  set output [$inst findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $previous
  }
}
$port_load disconnect
$port_load connect $previous

# Write the renewed chain report
set new_length [expr {$old_length + [llength $order]}]
if {$new_length > $::env(ECO_CHAIN_LIMIT)} {
  error "eco: chain $chain would hold $new_length flops, over $::env(ECO_CHAIN_LIMIT)"
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $chain_lines {
  set words [split $line]
  if {[lindex $words 0] eq "chain" && [lindex $words 1] eq $chain} {
    set line [join [lreplace $words 5 6 $new_length [expr {$new_length % 2 == 1 ? "yes" : "no"}]]]
  }
  puts $report $line
  if {[lindex $words 0] eq "flop" && [lindex $words 1] eq $chain && [lindex $words 2] == $old_length - 1} {
    set position $old_length
    foreach inst $order {
      set first [expr {[lsearch -exact $first_stages [$inst getName]] >= 0 ? "yes" : "no"}]
      puts $report "flop $chain $position [$inst getName] $first"
      incr position
    }
  }
}
close $report
puts "eco: chain $chain holds $new_length flops, report in $::env(REPORTS_DIR)/scan_chains.rpt"
