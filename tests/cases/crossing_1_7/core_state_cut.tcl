# ==============================================================================
# core_state_cut.tcl
# Ring node's core-state synchronizer cut from rst_core_n
# ==============================================================================

# The false path wins over the bound, so the rst_core_n row keeps the
# synchronizers of u_clkrst and loses that of the ring node.
set_false_path -from [get_ports rst_core_n] -to [get_cells u_ring_node.u_core_state_sync.*_stage*]
