# ECO timing in one mode

# Load the final database with the mode's constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set out $::env(ECO_TIMING_REPORT)

# Read the hand-off extraction for both corners
# The router's own extraction reads setup 12 to 17 ps worse at SS than the
# sign-off command, so the open extractor's SPEF of the hand-off is timed,
# and a SPEF from any other program is refused.
set spef $::env(ECO_SPEF)
set handle [open $spef]
set head [read $handle 2000]
close $handle
if {![regexp -line {^\*PROGRAM "OpenROAD"$} $head]} {
  error "eco: $spef is not the hand-off extraction of the open extractor"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Refuse a SPEF of another layout
# The nets that differ from the database are left partly annotated, which
# read_spef only warns about.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "eco: no annotation count for $spef"
}
if {$partial > 0} {
  error "eco: $partial drivers only partly annotated by $spef, which belongs to another layout"
}

# Collect the outputs of the new and rewired cells
set through {}
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
  lassign [split $line] kind name
  if {$kind in {added rewired}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $kind cell $name is not in the final database"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend through [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
close $handle
if {[llength $through] == 0} {
  error "eco: no added or rewired cell found in $::env(ECO_CHANGES)"
}

# Capture a timing report as text
proc checks_text {arguments} {
  set scratch $::out.tmp
  report_checks {*}$arguments > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  return $text
}

# Report both checks at both corners
set figures [open $out w]
puts $figures [format "%-6s %-6s %-5s %10s %10s %8s %14s %12s" mode corner check wns_ps tns_ps failing \
  new_logic_wns new_failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set text [checks_text [list -path_delay $delay -corner $corner -through $through -group_path_count 1 -format end]]
    set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\)\s*$)} $text]
    set new_slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    set all_failing [regexp -all {\(VIOLATED\)} [checks_text [list -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end]]]
    set new_failing [regexp -all {\(VIOLATED\)} [checks_text [list -path_delay $delay -corner $corner \
      -through $through -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end]]]
    puts $figures [format "%-6s %-6s %-5s %10.1f %10.1f %8d %14s %12d" $mode $corner $check \
      [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner] $all_failing \
      $new_slack $new_failing]
  }
}
close $figures

# Write the worst paths through the new logic
set paths [file rootname $out]_paths.rpt
file delete $paths
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -through $through -group_path_count 3 \
      -fields {slew cap fanout} >> $paths
  }
}
puts "eco: $mode timing in $out, paths through the new logic in $paths"
