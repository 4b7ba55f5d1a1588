# Lowick-LB functional mode

# Times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en low, because the functional mode never shifts. The shift mode
# holds it high.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# North edge, predictor
set north_in [get_ports -filter "direction == input" pred_*]
set north_out [get_ports -filter "direction == output" pred_*]
set_input_delay {*}$core_edge -max 358 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 358 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# East edge, decode packets
set east_out [get_ports dec_*]
set_output_delay {*}$core_edge -max 400 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# West edge, retire stream and redirect
set west_in [get_ports {ret_* exe_*}]
set_input_delay {*}$core_edge -max 545 $west_in
set_input_delay {*}$core_edge -min 0 $west_in

# South edge, register port on reg_clk
set south_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_edge -max 2500 $south_in
set_input_delay {*}$reg_edge -min 0 $south_in
set_output_delay {*}$reg_edge -max 2500 $south_out
set_output_delay {*}$reg_edge -min 0 $south_out

# Register port crossing
# Bound the request, address and data flops of reg_clk into core_clk to one
# core_clk period, because core_clk samples the request through a two-flop
# synchronizer and the bound keeps address and data settled by the time the
# synchronized request qualifies them. Hold is not checked between
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Bound the acknowledge and read-data flops of core_clk into reg_clk to one
# core_clk period, because reg_clk samples the acknowledge through a two-flop
# synchronizer and keeps sampling the read data until the synchronized
# acknowledge is seen, by which time the data has settled. Hold is not
# checked between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# Bound core_rst_n and reg_rst_n to one core_clk period, because each is
# asynchronous and enters its domain only through a two-flop synchronizer.
# Hold is not checked on an asynchronous input.
set resets [get_ports {core_rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# Give the core_clk chains' scan ports the east edge's functional budget and
# the reg_clk chain's the south edge's, because the last flop of each
# stitched chain drives a scan output in this mode too. No scan input path
# is live while scan_en is held low.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 400 $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max 400 $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$reg_edge -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_edge -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[8]}]
