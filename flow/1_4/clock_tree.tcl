# ==============================================================================
# clock_tree.tcl
# Clock trees of 1.4 in the session of 1.0
# ==============================================================================

# The trees are built as in 1.2, with both corners loaded and the buffers,
# layers and skew bound of that release, because the chip is balanced to the
# branch delays of 1.1.
source flow/setup.tcl
source flow/1_4/setup.tcl
set ::clock_tree_built 0
read_db $::layout_dir/2_place.odb
read_sdc $::env(FLOW_SDC)
load_wire_models

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Clusters of 28 sinks within 40 um in place of 32 within 60. Sign-off's
# extraction puts 3.6 to 4.4 ps more on the clk_core branch of 1.1 than the
# views of 1.1 gave, and the shorter leaf nets take it back off at less
# power than smaller clusters. Every level above the leaves gets the wide
# spacing rule, which takes 1 to 3 ps and 0.02 mW off the trees (run 27).
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 28 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr full \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Feeds of the divided clocks
# ------------------------------------------------------------------------------

# The tree builder balances the gates of clk_half and clk_quarter through
# the buffers ahead of them, and their sizes set the two branch delays
# against clk_core. The buffer that feeds each gate gets the size that puts
# its branch on the delay of 1.1 (run 27).
proc gate_neighbour {gate pin} {
    set net [[[[ord::get_db_block] findInst u_clkrst.$gate.u_cell] findITerm $pin] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ne "u_clkrst.$gate.u_cell" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock tree: [llength $found] buffers on $pin of $gate"
    }
    return [lindex $found 0]
}

foreach {gate pin master} {
    u_half_gate    CLK  BUFx16f_ASAP7_75t_R
    u_quarter_gate CLK  BUFx8_ASAP7_75t_R
} {
    set buffer [gate_neighbour $gate $pin]
    puts "buffer on $pin of $gate: [$buffer getName] [[$buffer getMaster] getName] to $master"
    $buffer swapMaster [[ord::get_db] findMaster $master]
}

write_db $layout_dir/3_clock.odb
