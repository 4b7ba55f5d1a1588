# Repair after global routing

# Repair slew, capacitance and fanout
# The stock repair at this stage is switched off, so that hold can be
# repaired with the hold cells below, which no other repair may take.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup
estimate_parasitics -global_routing
source [file join [file dirname [info script]] setup_cells.tcl]
repair_setup_with_slvt

# Repair hold with the hold cells
# This is the only hold repair before routing. The hold cells give a few
# times a buffer's delay for its area, so one cell does a chain's work.
proc repair_hold_with_hold_cells {} {
  set hold_cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
  unset_dont_use $hold_cells
  keep_port_nets 0
  repair_timing_helper -hold
  keep_port_nets 1
  set_dont_use $hold_cells
}
repair_hold_with_hold_cells

# Repair the slew of weak hold cells, then hold again
# A hold cell is weak, and where one drives a long net, as to an SRAM's
# write data, its slew broke the limit once routed (run full-7). The slew
# repair swaps such a cell for a buffer, which can undo its hold repair.
repair_design_helper
repair_hold_with_hold_cells

# Route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
