# Mutant proof synthesis

# Arguments: netlist, top module, then Liberty files, a --, and the sources
lassign $argv netlist top
set rest [lrange $argv 2 end]
set split [lsearch -exact $rest --]
set libs [lrange $rest 0 [expr {$split - 1}]]
set sources [lrange $rest [expr {$split + 1}] end]

# Read the slow corner, SRAM views last
foreach lib $libs {
    read_liberty $lib
}

# Keep every register by name and polarity, so that the two builds pair up
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Build and write the netlist
# The lookup harness has no SLOTS parameter, which the reader refuses.
set parameters {}
if {$top ne "lb_lookup_proof"} {
    set parameters [list -parameter SLOTS=$::env(SLOTS)]
}
read_rtl -top $top {*}$parameters -ignore_assertions $sources
synthesize
write_netlist $netlist
