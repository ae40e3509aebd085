# ==============================================================================
# read_hold_cut.tcl
# Read data to clk_ring declared false
# ==============================================================================

# The false path wins over the bound, so the read data row has no path.
set_false_path -from [get_cells u_cfg.read_hold*] -to [get_clocks clk_ring]
