# ===========================================================================
# sim_netlist.tcl  Netlist of a saved stage for simulation
# ===========================================================================

source flow/kit.tcl

read_db $::env(SIM_DESIGN)

# Fill cells carry no logic and are left out, as in the lane's netlist
write_verilog -remove_cells $kit(fill_cells) $::env(SIM_NETLIST)
