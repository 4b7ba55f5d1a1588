# Hand-off timing view of one corner

set clock_tree_built 1

# Read the corner's libraries and the routed design
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Time the block with its own constraints and the hand-off parasitics
# The driving cells of the block's SDC would count into every arc of the
# view, so the view is written from a copy without them.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Write the timing view
write_timing_model -library_name lowick_lb_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
