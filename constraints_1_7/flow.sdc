# ==============================================================================
# flow.sdc
# Constraints that the layout of 1.7 builds against
# ==============================================================================

# The functional clocks with test_mode and scan_en left free, so that the
# scan paths are timed at the core period and get hold repair.

set core_period 1250
set ring_period 10000
set shift_mode  0
set here     [file dirname [info script]]
set released [file join $here .. constraints]
set grade    [file join $here .. constraints_1_4]

source [file join $released clocks.sdc]
source [file join $grade wide_macro.sdc]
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
