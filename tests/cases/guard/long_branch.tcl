# ==============================================================================
# long_branch.tcl
# A delay cell on the worst setup path
# ==============================================================================

# The endpoint of the worst setup path at SS gets an HB4 delay cell at its
# own input, as a hold repair that pads the long branch would. The guard
# must fail on it.

set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set end_pin  [sta::PathEnd_pin $path_end]
set end_net  [get_nets -of_objects $end_pin]
insert_buffer -net $end_net -load_pins [list $end_pin] -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name guard_case_cell -net_name guard_case_net
use_parasitics placement
set case_cells [lmap inst [get_cells guard_case_cell*] { get_full_name $inst }]
if {[llength $case_cells] != 1} {
    error "long branch case: [llength $case_cells] cells inserted"
}
