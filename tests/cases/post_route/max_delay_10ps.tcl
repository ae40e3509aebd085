# ==============================================================================
# max_delay_10ps.tcl
# One register input bounded to 10 ps from any start
# ==============================================================================

set_max_delay 10 -to [get_pins {u_cfg.access_read$_SDFFE_PP0P_/D}]
