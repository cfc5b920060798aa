# Netlist from a layout database

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DATABASE)"
