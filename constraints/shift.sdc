# ==============================================================================
# shift.sdc
# Scan shift sign-off mode of kajaani_txp
# ==============================================================================

set core_period 10000
set ring_period 10000
set shift_mode  1
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# Test mode opens every gate and scan_en selects the chains.
set_case_analysis 1 [matching ports test_mode]
set_case_analysis 1 [matching ports scan_en]

source [file join $here boundary.sdc]
source [file join $here ports.sdc]
source [file join $here crossings.sdc]

