# ==============================================================================
# clock_tree.tcl
# Clock trees of the grade in the session of 1.0
# ==============================================================================

# The trees are built as in 1.2, with both corners loaded and the buffers,
# layers and skew bound of that release, on the grade's constraints.
source flow/setup.tcl
set ::clock_tree_built 0
read_db $::layout_dir/2_place.odb
read_sdc $::env(FLOW_SDC)
load_wire_models

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Clusters of 28 sinks within 40 um, and the wide spacing rule on every
# level above the leaves, as in 1.2 (run 27).
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 28 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr full \
    {*}$::env(CTS_OPTIONS)

# The grade is a new part for the chip, so its branch delays are issued anew
# and the feeds of the divided clocks keep the sizes that the tree builder
# gives them.

write_db $layout_dir/3_clock.odb
