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

# CLOCK_CLUSTER_DIAMETER, in um, widens the clusters of a denser placement.
set cluster_diameter 40
if {[info exists ::env(CLOCK_CLUSTER_DIAMETER)]} {
    set cluster_diameter $::env(CLOCK_CLUSTER_DIAMETER)
}

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 28 \
    -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr full \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Feeds of the divided clocks
# ------------------------------------------------------------------------------

# The tree builder balances the gates of clk_half and clk_quarter through
# the buffers ahead of them, and their sizes set the two branch delays
# against clk_core. The buffer that feeds each gate gets the size that puts
# its branch on the delay of 1.1 (run 27).
# The feed is the buffer that drives the gate's clock net. In 1.4 that net
# can also carry a leaf buffer of the tree, which is not the feed.
proc gate_neighbour {gate pin} {
    set net [[[[ord::get_db_block] findInst u_clkrst.$gate.u_cell] findITerm $pin] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock tree: [llength $found] buffers drive $pin of $gate"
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

# ------------------------------------------------------------------------------
# Delays ahead of the gates
# ------------------------------------------------------------------------------

# The chip balances its sinks against 1.1's branch delays, and the index
# group of 1.4 leaves the registers of each branch at other distances from
# the root. A buffer ahead of the root, of the half gate or of the quarter
# gate moves those branches (empty for none); the cells were chosen from the
# insertion delays of the previous layout, measured against 1.1 at SS and FF.
foreach {variable pin name} {
    CLOCK_ROOT_CELL    {}                                clk_core_root
    CLOCK_HALF_CELL    u_clkrst.u_half_gate.u_cell/CLK    clk_half_feed
    CLOCK_QUARTER_CELL u_clkrst.u_quarter_gate.u_cell/CLK clk_quarter_feed
} {
    set cell $::env($variable)
    if {$cell eq ""} continue
    if {$pin eq ""} {
        insert_buffer -net [get_nets clk_core] -buffer_cell $cell -buffer_name ${name}_delay -net_name ${name}_delayed
    } else {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name ${name}_delay -net_name ${name}_delayed
    }
    puts "clock tree: $cell ahead of [expr {$pin eq "" ? "the clk_core root" : $pin}]"
}

write_db $layout_dir/3_clock.odb
