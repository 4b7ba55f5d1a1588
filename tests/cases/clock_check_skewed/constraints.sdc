# Skewed clock case

create_clock -name core_clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
