# Netlist of a layout database, for the equivalence check
read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
