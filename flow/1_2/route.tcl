# ==============================================================================
# route.tcl
# Global route and setup repair of 1.2
# ==============================================================================

source flow/1_2/session.tcl
read_stage 3_cts 1

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $layout_dir/4_congestion.rpt
use_parasitics global_routing

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
buffer_bare_inputs
detailed_placement
global_route -end_incremental

use_parasitics global_routing
report_stage 4_global
write_stage 4_global
