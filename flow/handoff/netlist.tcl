# Final netlist with supply pins, from a level's final database
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
