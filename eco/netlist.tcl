# Cone copy and sweep

# Read the cones
set new_registers {}
set changed_registers {}
set new_cells {}
set net_sources {}
set joins {}
set clock_joins {}
set first_stages {}
set register_clock [dict create]
set handle [open $::env(ECO_CONES)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register {
      lassign $fields - name master kind state first clock
      if {$state eq "new"} {
        lappend new_registers [list $name $master $kind]
        dict set register_clock $name $clock
        if {$first} {
          lappend first_stages $name
        }
      } else {
        lappend changed_registers $name
      }
    }
    cell {
      lappend new_cells [lrange $fields 1 2]
    }
    net {
      lappend net_sources [lrange $fields 1 end]
    }
    connect {
      lappend joins [lrange $fields 1 3]
    }
    clock {
      lappend clock_joins [lrange $fields 1 end]
    }
    default {
      error "eco: unparsed cone line: $line"
    }
  }
}
close $handle
puts "eco: [llength $new_registers] new registers, [llength $changed_registers] changed,\
  [llength $new_cells] cone cells, [llength $net_sources] nets"

# Create the new registers and cone cells
# Every new instance is listed in added, so that placement, repair and fill
# can tell it from the released cells.
set added {}
proc add_instance {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::added $name
  return $inst
}
foreach entry $new_registers {
  add_instance {*}[lrange $entry 0 1]
}
foreach entry $new_cells {
  add_instance {*}$entry
}

# Size the new clock gates like the sibling gate
# Release 1.0's tree sized every counter's gate up to drive its 32 flops
# directly, with no buffer below it, so a new gate takes its sibling's
# master.
set sibling [$block findInst [string map {[ \\[ ] \\]} $::env(ECO_CLOCK_SIBLING)]]
if {$sibling eq "NULL"} {
  error "eco: clock sibling $::env(ECO_CLOCK_SIBLING) is not in the layout"
}
foreach entry $new_registers {
  lassign $entry name master kind
  if {$kind eq "gate" && $master ne [[$sibling getMaster] getName]} {
    [$block findInst $name] swapMaster [$sibling getMaster]
    puts "eco: clock gate $name sized from $master to [[$sibling getMaster] getName]"
  }
}

# Find the net that a port drives after its input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: port $name is not in the layout"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Count the new pins on each cone net
set join_count [dict create]
foreach join $joins {
  dict incr join_count [lindex $join 2]
}

# Keep the new loads off a released net behind a buffer
# A leaf net that would take many new pins, or whose driver has little
# setup slack, takes a buffer's input alone, so the released paths
# through it see one load more and the repairs need not buffer the
# released net itself. Without the buffers the released paths behind such
# nets lost up to 60 ps. A buffer on every net with two new pins (438 of
# them) tripled the global route's overflow, so the others keep their new
# pins. A buffer for slack goes beside the driver, to keep the released
# net short, and one for load with its new loads.
set isolated 0
set leaf_buffers [dict create]
set anchors [dict create]
proc isolate {net key} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tight 0
  if {$driver ne ""} {
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    set tight [expr {[string is double -strict $slack] && $slack < $::env(ECO_LEAF_SLACK)}]
  }
  set loads [dict get $::join_count $key]
  if {$loads < $::env(ECO_LEAF_LOADS) && !$tight} {
    return $net
  }
  set buffer [add_instance "${key}_leaf" $::env(ECO_LEAF_BUFFER)]
  if {$loads < $::env(ECO_LEAF_LOADS)} {
    dict set ::anchors [$buffer getName] [$driver getInst]
  } else {
    dict set ::leaf_buffers [$buffer getName] 1
  }
  set output [odb::dbNet_create [ord::get_db_block] $key]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr ::isolated
  return $output
}

# Make the cone nets and find their leaves in the layout
# A leaf pin must keep its name on the layout's master, which holds for
# flops swapped to scan flops and for resized cells (QN, GCLK, Y).
set net_of [dict create]
set tie_count 0
set leaf_count [dict create]
foreach source $net_sources {
  set key [lindex $source 0]
  set kind [lindex $source 1]
  dict incr leaf_count $kind
  switch -- $kind {
    new {
      if {[$block findNet $key] ne "NULL"} {
        error "eco: net $key exists already"
      }
      dict set net_of $key [odb::dbNet_create $block $key]
    }
    pin {
      lassign [lrange $source 2 3] name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: leaf instance $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "eco: $name ([[$inst getMaster] getName]) has no output pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $key]
        $iterm connect $net
      } else {
        set net [isolate $net $key]
      }
      dict set net_of $key $net
    }
    port {
      dict set net_of $key [isolate [port_net [lindex $source 2]] $key]
    }
    tie {
      set value [lindex $source 2]
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [add_instance "${prefix}tie_$tie_count" $master]
      incr tie_count
      set net [odb::dbNet_create $block $key]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      dict set net_of $key $net
    }
    default {
      error "eco: unknown net source $kind for $key"
    }
  }
}
puts "eco: cone nets by source: $leaf_count, $isolated released nets behind a leaf buffer,\
  [dict size $anchors] of them for slack"

# Join the pins
# A changed register's data pin leaves its old cone, which is swept below.
set old_nets {}
set rejoined 0
foreach join $joins {
  lassign $join name pin key
  set inst [$block findInst $name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  if {![dict exists $net_of $key]} {
    error "eco: pin $name/$pin joins net $key, which the cones do not make"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[lsearch -exact $added $name] >= 0} {
      error "eco: new pin $name/$pin is joined twice"
    }
    lappend old_nets [$old getName]
    $iterm disconnect
    incr rejoined
  }
  $iterm connect [dict get $net_of $key]
}
puts "eco: [llength $joins] pins joined, $rejoined of them taken from an old cone"

# Swap the new flops for scan flops
# The release's own swap runs as it is. It finds only the new flops, since
# every released flop is a scan flop already, and joins them to the scan
# enable port, which the scan step changes to a neighbour's enable.
proc swap_scan_flops {script} {
  source $script
}
swap_scan_flops [file normalize $eco_dir/../flow/scan_replace.tcl]

# Sweep the gates that drive nothing
# Starting from the old cones' nets, each gate whose outputs reach no pin
# and no port is deleted with its output nets, and its inputs are looked
# at in turn. Registers, macros and new cells are never swept.
set swept {}
set kept {}
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [lsearch -exact $added [$driver getName]] >= 0} {
    lappend kept "[$driver getName] [$master getName]"
    continue
  }
  set used 0
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      foreach load [$other getITerms] {
        if {![$load isOutputSignal]} {
          set used 1
        }
      }
      if {[llength [$other getBTerms]] > 0} {
        set used 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$used} {
    continue
  }
  lappend swept [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend pending {*}$inputs
}
foreach entry [lsort -unique $kept] {
  puts "eco: left unswept, a register or macro that drives nothing: $entry"
}
puts "eco: [llength $added] cells added, [llength $swept] swept ([elapsed])"
