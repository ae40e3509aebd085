# ==============================================================================
# half_cut.tcl
# Every path from clk_core to clk_half declared false
# ==============================================================================

set_false_path -from [get_clocks clk_core] -to [get_clocks clk_half]
