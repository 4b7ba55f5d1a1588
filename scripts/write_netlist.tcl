# Netlist of a layout database

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"
