# ==============================================================================
# shift.sdc
# Scan shift sign-off mode of the 1 GHz grade of kajaani_txp
# ==============================================================================

# Shift runs at 100 MHz with the dividers bypassed, as in release 1.0. The
# crossing and reset bounds are the grade's 1,000 ps here too.

set core_period 10000
set ring_period 10000
set shift_mode  1
set here     [file dirname [info script]]
set released [file join $here .. constraints]

source [file join $released clocks.sdc]

# Test mode opens every gate and scan_en selects the chains.
set_case_analysis 1 [matching ports test_mode]
set_case_analysis 1 [matching ports scan_en]

source [file join $released boundary.sdc]
source [file join $released ports.sdc]
source [file join $here crossings.sdc]
