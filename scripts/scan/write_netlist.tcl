read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
