# The partition's netlist left out
set block_netlist $top_netlist
