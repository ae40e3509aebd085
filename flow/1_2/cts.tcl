# ==============================================================================
# cts.tcl
# Clock trees, scan order and setup repair of 1.2
# ==============================================================================

source flow/1_2/session.tcl
read_stage 2_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The settings of 1.0, so that the branch delays that the chip is balanced
# to stay where they are.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 60 \
    -max_skew 40

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

if {[file exists flow/1_2/scan_order.tcl]} {
    source flow/1_2/scan_order.tcl
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap
buffer_bare_inputs

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_tree
report_clock_skew >> $layout_dir/3_tree.rpt
write_stage 3_tree
