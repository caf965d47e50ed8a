# Netlist of a layout database, for the scan shift and four-state checks
# NETLIST_DB names the database and NETLIST_OUT the Verilog to write.

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
