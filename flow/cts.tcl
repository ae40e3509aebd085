# ==============================================================================
# cts.tcl
# Clock trees, macro clock pins and timing repair
# ==============================================================================

source flow/setup.tcl
read_stage 2_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The macros come off the clock net while the trees are built, so that the
# tree builder does not give them a tree of their own. They are hung on the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        dict set macro_clocks [$inst getName] [$iterm getNet]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Clock wires run on M5 to M7 and are estimated as M5, well under the
# platform's default of 51 ohm/um. Clusters of 32 sinks within 60 um and a
# BUFx16f root kept clk_core within its 350 ps insertion target, where 24
# sinks within 40 um left the macros at 383 ps.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 60 \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Macros onto the register tree
# ------------------------------------------------------------------------------

# Each macro takes the leaf net of the clk_core flip-flop nearest its clock
# pin, so that it is clocked with the registers it talks to.
proc core_branch_flops {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        lappend flops [list $inst $net]
    }
    return $flops
}

proc branch_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm GCLK] getNet]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set flops [core_branch_flops]
dict for {name root} $macro_clocks {
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best_net NULL
    set best_distance 0
    foreach entry $flops {
        lassign $entry flop net
        if {[branch_root $net] ne $root} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_net eq "NULL" || $distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    if {$best_net eq "NULL"} {
        error "cts: no register of the macro's clock branch near $name"
    }
    [$inst findITerm clk] connect $best_net
    puts [format "cts: %-22s on %s, %.1f um away" $name [$best_net getName] \
        [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew >> $layout_dir/3_cts.rpt

write_stage 3_cts
