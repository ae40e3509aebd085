# ==============================================================================
# ready_bound_10ps.tcl
# The changed register's data path bounded to 10 ps
# ==============================================================================

set_max_delay 10 -to [get_pins {u_host_if.completion_ready$_SDFF_PP0_/D}]
