read_db $::env(FLAT_DATABASE)

# Taps carry no signal and have no timing view.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R] $::env(FLAT_NETLIST)
