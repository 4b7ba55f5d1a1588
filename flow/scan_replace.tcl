# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "port scan_en is missing"
}
set scan_net [$scan_enable getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_net
}

# Check a master against the banned cells
proc banned {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every flop for its scan twin
# SDFH has the same drive and clock edge as DFFHQN, and adds SE and SI. The
# masters differ in pins, so each flop is rebuilt under its own name. A
# banned twin falls back to LVT, then RVT.
set count [dict create]
set area_before 0
set area_after 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}
foreach flop $flops {
  lassign $flop inst drive vt
  set master [$inst getMaster]
  set scan_master NULL
  foreach flavour [list $vt L R] {
    set candidate SDFHx${drive}_ASAP7_75t_$flavour
    if {![banned $candidate]} {
      set scan_master [$db findMaster $candidate]
      break
    }
  }
  if {$scan_master eq "NULL"} {
    error "no allowed SDFHx$drive for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  dict incr count [$scan_master getName]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
}

# Catch flops that have no scan twin
# No scan flop has an asynchronous set or reset, so such flops (the reset
# synchronizers) stay as they are and out of the chains. Any other flop
# without a twin stops the flow.
set plain {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
foreach name $unscanned {
  puts "scan: left out, asynchronous reset: $name"
}

# Report the swap
set dbu [$block getDbUnitsPerMicron]
set scale [expr {double($dbu) * $dbu}]
dict for {name number} $count {
  puts [format "scan: %6d %s" $number $name]
}
puts [format "scan: %d flops replaced, area %.1f um2 to %.1f um2" [llength $flops] \
  [expr {$area_before / $scale}] [expr {$area_after / $scale}]]
