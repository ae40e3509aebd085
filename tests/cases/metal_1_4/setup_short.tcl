# ==============================================================================
# setup_short.tcl
# Setup uncertainty of clk_core beyond the worst slack
# ==============================================================================

set_clock_uncertainty -setup 300 [get_clocks clk_core]
