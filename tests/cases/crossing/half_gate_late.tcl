# ==============================================================================
# half_gate_late.tcl
# clk_half gate delay raised to 130 ps
# ==============================================================================

# The assigned delay replaces the gate's own of about 27 ps at SS, so every
# clk_half sink arrives about 100 ps later. That is beyond the 80 ps crossing
# skew, while the clk_half insertion delay stays under its 420 ps.
set_assigned_delay -cell -from [get_pins u_clkrst.u_half_gate.u_cell/CLK] \
    -to [get_pins u_clkrst.u_half_gate.u_cell/GCLK] 130
