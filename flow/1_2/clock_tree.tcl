# ==============================================================================
# clock_tree.tcl
# Clock trees of 1.2 in the session of 1.0
# ==============================================================================

# The trees are built as in 1.0, with both corners loaded and the buffers,
# layers and skew bound of that release, because the chip is balanced to the
# branch delays of 1.1.
source flow/setup.tcl
read_stage 2_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Clusters of 20 sinks in place of 32. Sign-off's extraction puts 3.6 to
# 4.4 ps more on the clk_core branch of 1.1 than the views of 1.1 gave,
# and the lighter leaf nets take it back off (runs 27 and 28).
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Feeds of the divided clocks
# ------------------------------------------------------------------------------

# The tree builder balances the gates of clk_half and clk_quarter through
# the buffers ahead of them, and their sizes set the two branch delays
# against clk_core. The buffer that feeds each gate gets the size that puts
# its branch on the delay of 1.1 (runs 27 and 28).
foreach {gate master} {u_half_gate BUFx16f_ASAP7_75t_R u_quarter_gate BUFx4_ASAP7_75t_R} {
    set net [[[$block findInst u_clkrst.$gate.u_cell] findITerm CLK] getNet]
    set feed ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed [$iterm getInst]
        }
    }
    if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
        error "clock tree: no buffer feeds $gate"
    }
    puts "feed of $gate: [$feed getName] [[$feed getMaster] getName] to $master"
    $feed swapMaster [[ord::get_db] findMaster $master]
}

write_db $layout_dir/3_clock.odb
