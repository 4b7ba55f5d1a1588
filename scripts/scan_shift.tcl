# Netlist for the scan shift simulation

# Read the latest layout
read_db $::env(NETSIM_ODB)

# Write the netlist without supply pins
write_verilog $::env(NETSIM_NETLIST)
