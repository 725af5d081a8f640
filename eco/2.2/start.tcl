# Release 2.2: the netlist of release 2.1's routed database, from which the gate patch is derived

read_db $::env(ECO_START)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_START_NETLIST)
