# ==============================================================================
# func.sdc
# Functional sign-off mode of release 1.7
# ==============================================================================

set core_period 1250
set ring_period 10000
set shift_mode  0
set here     [file dirname [info script]]
set released [file join $here .. constraints]
set grade    [file join $here .. constraints_1_4]

source [file join $released clocks.sdc]
source [file join $grade wide_macro.sdc]

# Scan is off and the gates divide.
set_case_analysis 0 [matching ports test_mode]
set_case_analysis 0 [matching ports scan_en]

source [file join $released boundary.sdc]
source [file join $released ports.sdc]
source [file join $here crossings.sdc]
