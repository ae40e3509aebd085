# ==============================================================================
# func.sdc
# Functional sign-off mode of the 1 GHz grade of kajaani_txp
# ==============================================================================

# The clocks, port drivers and port budgets are those of release 1.0, read
# from its constraint files: the port budgets of the specification are
# absolute delays from the clock edge, so they hold at the grade's period.
# Only the period and the crossing and reset bounds are the grade's own.

set core_period 1000
set ring_period 10000
set shift_mode  0
set here     [file dirname [info script]]
set released [file join $here .. constraints]

source [file join $released clocks.sdc]

# Scan is off and the gates divide.
set_case_analysis 0 [matching ports test_mode]
set_case_analysis 0 [matching ports scan_en]

source [file join $released boundary.sdc]
source [file join $released ports.sdc]
source [file join $here crossings.sdc]
