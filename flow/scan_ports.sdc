# Scan enable in the flow

# Give scan_en a minimum delay in both clocks
# The flow's copy of the functional SDC leaves scan_en free, so the shift
# paths get hold repair. Without a delay every scan enable pin would count
# as an unconstrained endpoint. Hold is then repaired on the enable tree
# too, and its setup is left unconstrained, as in both sign-off modes.
set scan_core_edge [at_mean_arrival core_clk]
set scan_reg_edge [at_mean_arrival reg_clk]
set_input_delay {*}$scan_core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$scan_reg_edge -min 0 -add_delay [get_ports scan_en]
