# ==============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# ==============================================================================

# Sourced by place.tcl after the first global placement, with block and
# layout_dir set. Every chain stays inside one clock branch, chain 15 holds
# the clk_ring flip-flops alone, and chains run up and back down a stripe of
# the die so that both ends come out near the south edge.

set db [ord::get_db]

# ------------------------------------------------------------------------------
# Clock branch of each scan flip-flop
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The instance or port that heads the flip-flop's clock net, through any
# buffers in between.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0] getNet]
    }
}

set branch_of {
    u_clkrst.u_core_gate.u_cell    core
    u_clkrst.u_half_gate.u_cell    half
    u_clkrst.u_quarter_gate.u_cell quarter
    clk_ring                       ring
}

set flops {core {} half {} quarter {} ring {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # Spare flip-flops stay out, because a metal-only change needs them with
    # D, SI and SE tied and QN free.
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set source [clock_source $inst]
    if {![dict exists $branch_of $source]} {
        error "scan stitch: [$inst getName] is clocked from $source, which heads no known branch"
    }
    dict lappend flops [dict get $branch_of $source] $inst
}

# ------------------------------------------------------------------------------
# Chains per branch
# ------------------------------------------------------------------------------

# clk_ring takes chain 15. The other fifteen are shared out by flip-flop
# count, at least one a branch.
set shared_branches {core half quarter}
set shared_total 0
foreach branch $shared_branches {
    incr shared_total [llength [dict get $flops $branch]]
}
set chain_count {}
set given 0
foreach branch {half quarter} {
    set count [expr {max(1, int(round(15.0 * [llength [dict get $flops $branch]] / $shared_total)))}]
    dict set chain_count $branch $count
    incr given $count
}
dict set chain_count core [expr {15 - $given}]
dict set chain_count ring 1

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Flip-flops of one branch cut into equal stripes by x, each walked north
# along its west half and back south along its east half.
proc stripe_chains {insts count} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    set chains {}
    for {set start 0} {$start < [llength $by_x]} {incr start $size} {
        set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
        set half   [expr {[llength $stripe] / 2}]
        set up     [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down   [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
    }
    return $chains
}

# A synchronizer's first stage may sit inside a chain but never at its end,
# where the scan output would read it directly.
proc first_stage {inst} {
    regexp {_sync\.first_stage} [$inst getName]
}

proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: a chain holds first stages only"
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

set chains {}
foreach branch {core half quarter ring} {
    foreach chain [stripe_chains [dict get $flops $branch] [dict get $chain_count $branch]] {
        lappend chains [list $branch [settle_end $chain]]
    }
}
if {[llength $chains] != 16} {
    error "scan stitch: [llength $chains] chains instead of 16"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set delay_master  [$db findMaster HB4xp67_ASAP7_75t_R]
set chain_file [open $layout_dir/scan_chains.txt w]

set index 0
foreach entry $chains {
    lassign $entry branch chain

    # Each scan input reaches its chain through a fixed delay cell. Sign-off
    # times scan_in from the mean clk_core arrival, and a chain head on a
    # later branch missed hold by up to 27 ps, which the flow's own repair,
    # with both corners loaded, did not see.
    set first [lindex $chain 0]
    set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$index"]
    set delayed [odb::dbNet_create $block "scan_in_delayed_$index"]
    [$delay findITerm A] connect [$block findNet "scan_in\[$index\]"]
    [$delay findITerm Y] connect $delayed
    [$first findITerm SI] connect $delayed
    $delay setLocation {*}[location $first]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        [$to findITerm SI] connect [output_net $from]
    }

    # The scan output is the last flip-flop ANDed with scan_en, so that it
    # stays low in functional mode as the interface requires. The gate takes
    # scan_en from the net of the flip-flop's own SE pin, and a port buffer
    # follows it. Both are placed beside the flip-flop for the legalizer.
    set port_net [$block findNet "scan_out\[$index\]"]
    set tied [net_driver $port_net]
    if {$tied ne "NULL"} {
        set tied_inst [$tied getInst]
        $tied disconnect
        if {[regexp {^BUF} [[$tied_inst getMaster] getName]]} {
            odb::dbInst_destroy $tied_inst
        }
    }
    set last [lindex $chain end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect [output_net $last]
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}[location $last]
        $inst setPlacementStatus PLACED
    }

    puts $chain_file "chain $index $branch [llength $chain] [lmap flop $chain { $flop getName }]"
    puts [format "scan chain %2d: %-7s %5d flip-flops" $index $branch [llength $chain]]
    incr index
}
close $chain_file

# Tie cells left without loads go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

global_connect
