# ==============================================================================
# flow.sdc
# Constraints that synthesis and layout of the 1 GHz grade build against
# ==============================================================================

# The functional clocks of the grade with test_mode and scan_en left free,
# so that the scan paths are timed at the core period and get hold repair.

set core_period 1000
set ring_period 10000
set shift_mode  0
set here     [file dirname [info script]]
set released [file join $here .. constraints]

source [file join $released clocks.sdc]
source [file join $released boundary.sdc]
source [file join $released ports.sdc]
source [file join $here crossings.sdc]

# ------------------------------------------------------------------------------
# Scan output gates
# ------------------------------------------------------------------------------

# scan_en reaches every scan output through its AND gate. It settles long
# before the tester strobes scan_out at the shift period, and both sign-off
# modes hold it constant, so this path is cut here rather than squeezed into
# one clk_core period between the port budgets.
set_false_path -from [matching ports scan_en] -to [matching ports scan_out*]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode and scan_en stay free so that the scan paths get hold repair, but
# their own setup is not a path of either sign-off mode: both modes hold them
# constant by case analysis. Timed at the grade's core period they would
# reach the clk_ring flip-flops in one clk_core period (10 ns is ten of them)
# and the clock gates' test enables, which no mode times, so their setup is
# cut here.
set_false_path -setup -from [matching ports {test_mode scan_en}]
