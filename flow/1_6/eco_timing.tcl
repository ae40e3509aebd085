# ==============================================================================
# eco_timing.tcl
# Endpoint groups of the ECO in one mode and corner
# ==============================================================================

source flow/1_4/session.tcl

read_design $::env(ECO_TIMING_DB) 1 $::env(ECO_TIMING_SDC) $::env(ECO_TIMING_SPEF)
set block [ord::get_db_block]

source flow/1_6/eco_groups.tcl

foreach {group setup hold} [group_slacks] {
    puts [format "GROUP %-20s %10s %10s" $group $setup $hold]
}
