# Netlist of a placed database, for the scan shift check
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
