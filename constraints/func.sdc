# ==============================================================================
# func.sdc
# Functional sign-off mode of kajaani_txp
# ==============================================================================

set core_period 1250
set ring_period 10000
set shift_mode  0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# Scan is off and the gates divide.
set_case_analysis 0 [matching ports test_mode]
set_case_analysis 0 [matching ports scan_en]

source [file join $here boundary.sdc]
source [file join $here ports.sdc]
source [file join $here crossings.sdc]
