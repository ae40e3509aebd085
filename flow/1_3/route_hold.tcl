# ==============================================================================
# route_hold.tcl
# Hold repair at global route and detailed route
# ==============================================================================

source flow/1_3/session.tcl
read_stage 4_global 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold repair on the global route
# ------------------------------------------------------------------------------

# The global-route estimate error on hold paths at FF plus the error of the
# flow against sign-off, both measured on the database of 1.1.
set hold_margin $::env(HOLD_MARGIN_ROUTE)

set_global_routing_layer_adjustment M2-M7 0.25
global_route
use_parasitics global_routing

global_route -start_incremental
source flow/1_3/repair.tcl
set inserted [hold_repair $hold_margin $layout_dir/hold_cells_route.txt]
puts "hold repair at global route: [llength $inserted] cells at a margin of $hold_margin ps"
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc $layout_dir/5_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -save_guide_updates \
    -verbose 1

write_stage 5_route

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_signoff $layout_dir/5_route.spef
report_stage 5_route
