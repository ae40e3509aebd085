# ==============================================================================
# min_delay_300ps.tcl
# One register input held to 300 ps from any start
# ==============================================================================

set_min_delay 300 -to [get_pins {u_cfg.access_read$_SDFFE_PP0P_/D}]
