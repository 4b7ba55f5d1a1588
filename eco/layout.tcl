# Functional ECO on the released layout

# Load the released routed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir [file dirname [file normalize [info script]]]
set prefix $::env(ECO_PREFIX)
set reports $::env(REPORTS_DIR)/$::env(ECO_NAME)
set started [clock seconds]
set step_started $started
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Time each step for the run record
set step_times {}
proc step_done {name} {
  set now [clock seconds]
  lappend ::step_times [list $name [expr {$now - $::step_started}]]
  set ::step_started $now
  puts "eco: $name done ([elapsed])"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Extract the routed wires for both corners
# The SPEF is read once for each corner, since a single read serves only
# the first corner's hold correctly.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::reports.$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Time the released design, which tells the tight leaf nets
extract_corners base

# Record the placement, the fill and the connections
# Fill is taken out so that new cells find free sites. Each filler is put
# back under its own name unless a new cell covers it.
set placed [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  } else {
    dict set placed [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
remove_fillers
puts "eco: [dict size $placed] cells and [llength $fillers] fillers recorded ([elapsed])"
global_route -start_incremental
step_done record

# Edit the netlist, place the new cells, join clock and scan
source $eco_dir/netlist.tcl
step_done netlist
source $eco_dir/place.tcl
step_done placement
source $eco_dir/scan.tcl
step_done clock_and_scan
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_1_edit.odb

# Route, repair, fill and report
source $eco_dir/route.tcl

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
set times [open $reports.runtime.rpt w]
foreach entry $step_times {
  puts $times [format "%-16s %6d s" {*}$entry]
}
puts $times [format "%-16s %6d s" total [expr {[clock seconds] - $started}]]
close $times
puts "eco: wrote $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB) ([elapsed])"
