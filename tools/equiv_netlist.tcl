read_db $::env(EQUIV_CHECKPOINT)
write_verilog $::env(EQUIV_NETLIST)
