# Hand-off parasitics

# Read the flow's settings
set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL RCX_RULES} {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
        error "handoff_spef: setting $name is missing"
    }
}

# Check that the rules hold one extraction corner
# Each model of the rules file is one RC corner and would need a SPEF of
# its own.
set rules [dict get $settings RCX_RULES]
set handle [open $rules]
set models [regexp -all -line {^\s*DensityModel\s+\d+} [read $handle]]
close $handle
if {$models != 1} {
    error "handoff_spef: $rules holds $models RC models, and one SPEF is written"
}

# Read the routed layout
foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give the vias the platform's resistance
# The platform's RC settings carry the via resistance in the library's
# units, so one library is read first for those units.
read_liberty [lindex $::env(HANDOFF_LIBS) 0]
source [dict get $settings SET_RC_TCL]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF) from the one RC model of $rules"
