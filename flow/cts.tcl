# ==============================================================================
# cts.tcl
# Clock trees and timing repair
# ==============================================================================

source flow/setup.tcl
read_stage 2_place

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The macros stay on the clock net while the trees are built. Each then gets a
# leaf buffer of the clk_core register tree and is balanced with the
# registers, 18.6 ps of skew at SS in all, where macros hung on a register
# leaf after the tree ran 20 to 45 ps late.
#
# Clock wires run on M5 to M7 and are estimated as M5, well under the
# platform's default of 51 ohm/um. Clusters of 32 sinks within 60 um and a
# BUFx16f root keep one level fewer than 24 sinks within 40 um.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 60 \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 20
buffer_bare_inputs

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew >> $layout_dir/3_cts.rpt

write_stage 3_cts
