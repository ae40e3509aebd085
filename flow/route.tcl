# ==============================================================================
# route.tcl
# Global route, repair, fill and detailed route
# ==============================================================================

source flow/setup.tcl
read_stage 3_cts 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

# A quarter of every layer's capacity is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $layout_dir/4_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 20
buffer_bare_inputs
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps and fillers go in before the detailed route, so that the router
# sees them and no wire ends up too close to one.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $layout_dir/5_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -save_guide_updates \
    -verbose 1

write_stage 5_route

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_route.spef
report_stage 5_route
