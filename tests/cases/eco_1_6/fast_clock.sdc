# ==============================================================================
# fast_clock.sdc
# Functional mode with clk_core at 0.70 ns
# ==============================================================================

set core_period 700
set ring_period 10000
set shift_mode  0

source constraints/clocks.sdc
source constraints_1_4/wide_macro.sdc

set_case_analysis 0 [matching ports test_mode]
set_case_analysis 0 [matching ports scan_en]

source constraints/boundary.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
