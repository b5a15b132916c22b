read_db $::env(GATE_DB_IN)
write_verilog $::env(GATE_NETLIST_OUT)
