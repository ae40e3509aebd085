# ==============================================================================
# flow.sdc
# Constraints that synthesis and layout build against
# ==============================================================================

# The functional clocks with test_mode and scan_en left free, so that the
# scan paths are timed at the core period and get hold repair.

set core_period 1250
set ring_period 10000
set shift_mode  0
set here [file dirname [info script]]

source [file join $here clocks.sdc]
source [file join $here boundary.sdc]
source [file join $here ports.sdc]
source [file join $here crossings.sdc]
