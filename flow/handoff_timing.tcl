# Hand-off timing of one mode and corner

# Read the corner's libraries and the design
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
if {[info exists ::env(HANDOFF_ODB)]} {
    read_db $::env(HANDOFF_ODB)
    set design $::env(HANDOFF_ODB)
} else {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_TOP)
    set design $::env(HANDOFF_NETLIST)
}
read_spef $::env(HANDOFF_SPEF)

# Read the constraints behind the built tree
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Give the worst slack of a set of paths, or none
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set slacks [lmap end $ends { get_property $end slack }]
    if {![llength $slacks]} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# Write the worst slacks, then each port's
set report [open $::env(HANDOFF_REPORT) w]
puts $report "design $design"
puts $report "sdc $::env(HANDOFF_SDC)"
puts $report "spef $::env(HANDOFF_SPEF)"
puts $report [format "setup_ps %.3f" [worst_slack -max]]
puts $report [format "hold_ps %.3f" [worst_slack -min]]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    puts $report "input $name setup [worst max -from $port] hold [worst min -from $port]"
    incr count
}
foreach port [all_outputs] {
    puts $report "output [get_full_name $port] setup [worst max -to $port] hold [worst min -to $port]"
    incr count
}
close $report
puts "handoff_timing: wrote $::env(HANDOFF_REPORT) with $count ports"
