# Netlist of a placed database, without taps, fill and decap
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(NETLIST_OUT)
