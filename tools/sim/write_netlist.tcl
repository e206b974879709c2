# Netlist of a layout database

read_db $::env(SIM_DB)
write_verilog $::env(SIM_OUT)
