# ==============================================================================
# clock_tree.tcl
# Clock trees of 1.2 in the session of 1.0
# ==============================================================================

# The chip is balanced to the branch delays of 1.1. The tree builder weighs
# hold at the fast corner when it balances the trees, so the trees are built
# as in 1.0, with both corners loaded and the settings of that release.
source flow/setup.tcl
read_stage 2_place

set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 60 \
    {*}$::env(CTS_OPTIONS)

write_db $layout_dir/3_clock.odb
