# ==============================================================================
# route.tcl
# Global route and setup repair of the 1 GHz grade
# ==============================================================================

source flow/1_3/session.tcl
read_stage 3_cts 1

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $layout_dir/4_congestion.rpt
use_parasitics global_routing

# The detailed route runs longer than the global one on some port nets, so
# the slew and load limits are kept with a fifth in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap

# Power recovery: cells off the critical paths are sized down and moved to
# a higher threshold, as long as every endpoint keeps the setup margin.
if {$::env(RECOVERY_MARGIN_ROUTE) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_MARGIN_ROUTE)
    repair_design -slew_margin 20 -cap_margin 20
}
buffer_bare_inputs
detailed_placement
global_route -end_incremental

use_parasitics global_routing
report_stage 4_global
write_stage 4_global
