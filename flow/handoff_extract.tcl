# Hand-off netlist, abstract and layout

read_db $::env(HANDOFF_ODB)
write_verilog $::env(HANDOFF_NETLIST)
write_abstract_lef $::env(HANDOFF_LEF)
write_def $::env(HANDOFF_DEF)
puts "handoff_extract: wrote $::env(HANDOFF_NETLIST), $::env(HANDOFF_LEF) and $::env(HANDOFF_DEF)"
