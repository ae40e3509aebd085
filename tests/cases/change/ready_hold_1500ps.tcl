# ==============================================================================
# ready_hold_1500ps.tcl
# The changed register's data path held to 1500 ps at least
# ==============================================================================

set_min_delay 1500 -to [get_pins {u_host_if.completion_ready$_SDFF_PP0_/D}]
