# ==============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf
# ==============================================================================

# Sourced right after clock_tree_synthesis, with block and layout_dir set, the
# clocks propagated and parasitics estimated. Each chain keeps its flip-flops,
# its ports and its length. Only the order changes, so that the flip-flops of
# one leaf buffer follow each other and the chain walks the tree leaf by leaf.

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order_is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The instance or port behind a net, through buffers, inverters and delay
# cells
proc scan_order_source {net} {
    while {$net ne "NULL"} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "NULL"}]
        }
        set inst [$driver getInst]
        if {![scan_order_is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[scan_order_input $inst] getNet]
    }
    return NULL
}

proc scan_order_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A buffer or inverter left without loads by the rewiring goes, and so does
# any before it that fed it alone. The scan input delay cells are dont_touch and
# stay.
proc scan_order_prune {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    set removed 0
    while {$net ne "NULL" && [scan_order_loads $net] == 0} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![scan_order_is_buffer $inst] || [$inst isDoNotTouch]} break
        set upstream [[scan_order_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

proc scan_order_output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc scan_order_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_order_pin {name} {
    scan_order_centre [lindex [[$::block findBTerm $name] getBPins] 0]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# The chains as placement stitched them, so that the stage can run again
set scan_chain_file $layout_dir/scan_chains_placed.txt
if {![file exists $scan_chain_file]} {
    error "scan order: $scan_chain_file is missing"
}

set scan_chains {}
set channel [open $scan_chain_file]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line keyword index branch length
    set names [lrange $line 4 end]
    if {$keyword ne "chain" || ![string is integer -strict $index] || $length != [llength $names]} {
        error "scan order: $scan_chain_file holds a line that is not a chain: [string range $line 0 60]"
    }
    set flops {}
    foreach name $names {
        # Spare flip-flops never join a chain, because a metal-only change
        # needs them with D, SI and SE tied and QN free.
        if {[string match spare_* $name]} {
            error "scan order: chain $index lists the spare flip-flop $name"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            error "scan order: chain $index lists $name, which is no scan flip-flop of the block"
        }
        lappend flops $inst
    }
    lappend scan_chains [list $index $branch $flops]
}
close $channel
if {[llength $scan_chains] != 16} {
    error "scan order: $scan_chain_file lists [llength $scan_chains] chains instead of 16"
}

# The list must match the netlist link by link, from scan_in to scan_out.
foreach entry $scan_chains {
    lassign $entry index branch flops
    set expected "scan_in\[$index\]"
    foreach flop $flops {
        set source [scan_order_source [[$flop findITerm SI] getNet]]
        if {$source ne $expected} {
            error "scan order: chain $index reaches [$flop getName] from $source instead of $expected"
        }
        set expected [$flop getName]
    }
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL" || [scan_order_source [[$gate findITerm A] getNet]] ne $expected} {
        error "scan order: scan_out_gate_$index does not follow the last flip-flop of chain $index"
    }
    if {[$block findInst scan_in_delay_$index] eq "NULL"} {
        error "scan order: chain $index has no scan_in_delay_$index"
    }
}

# ------------------------------------------------------------------------------
# Clock leaves and arrivals
# ------------------------------------------------------------------------------

# The leaf of a flip-flop is the buffer that drives its clock pin. Arrivals
# are the rising clock arrivals at the clock pins, early and late, in the
# corner of the session, propagated through the new trees on placement
# parasitics. The spread of a tree node is its late less its early arrival,
# which a hold check between two of its sinks gets back as pessimism
# removal.
proc scan_order_parent {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [scan_order_input $inst]
    }
    set net [$input getNet]
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    return [[$driver getInst] getName]
}

proc scan_order_spread {node} {
    if {[$::block findInst $node] eq "NULL"} {
        return 0.0
    }
    set pin [get_pins -of_objects [get_cells $node] -filter "direction==output"]
    expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}
}

set leaf_of    [dict create]
set arrival_of [dict create]
set late_of    [dict create]
set parent_of  [dict create]
set spread_of  [dict create]
foreach entry $scan_chains {
    foreach flop [lindex $entry 2] {
        set name [$flop getName]
        set driver [scan_order_driver [[$flop findITerm CLK] getNet]]
        if {$driver eq "NULL"} {
            error "scan order: the clock pin of $name is driven from a port, not from a tree"
        }
        set leaf [[$driver getInst] getName]
        dict set leaf_of $name $leaf
        set clock_pin [get_pins $name/CLK]
        dict set arrival_of $name [get_property $clock_pin arrival_min_rise]
        dict set late_of $name [get_property $clock_pin arrival_max_rise]

        set node $leaf
        while {$node ne "" && ![dict exists $parent_of $node]} {
            set parent [scan_order_parent $node]
            dict set parent_of $node $parent
            dict set spread_of $node [scan_order_spread $node]
            set node $parent
        }
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The leaves of a chain are taken in the order of a walk down the tree, so
# that consecutive leaves share as deep a buffer as the chain allows and lose
# little to common path pessimism. At every buffer the subtrees are taken
# latest first, so a link between leaves runs from the later clock to the
# earlier one, which adds the skew to the hold slack. Setup is left out,
# because shift has the whole test period.
proc scan_order_leaves {flops} {
    set members [dict create]
    set arrivals [dict create]
    set children [dict create]
    set root ""
    foreach flop $flops {
        set name [$flop getName]
        set node [dict get $::leaf_of $name]
        dict lappend members $node $flop
        while {$node ne ""} {
            dict lappend arrivals $node [dict get $::arrival_of $name]
            set parent [dict get $::parent_of $node]
            if {$parent eq ""} {
                set root $node
            } elseif {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
                dict lappend children $parent $node
            }
            set node $parent
        }
    }

    set order {}
    set pending [list $root]
    while {[llength $pending]} {
        set node [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $members $node]} {
            lappend order $node
        }
        if {![dict exists $children $node]} continue
        set ranked {}
        foreach child [dict get $children $node] {
            set times [dict get $arrivals $child]
            lappend ranked [list $child [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        set later [lmap item [lsort -real -decreasing -index 1 $ranked] { lindex $item 0 }]
        set pending [concat $later $pending]
    }
    return [list $order $members]
}

# The walk is then refined by moving one leaf at a time to wherever it
# lowers the cost of the chain. A link between leaves costs its length in um
# plus 10 um for every ps by which the capture clock is late on the launch
# clock after pessimism removal, so a detour of the die's height (200 um)
# pays for 20 ps. The head and tail also cost their distance from the scan
# ports. Arrivals are in ps, the unit of the libraries.
set scan_order_weight 10.0

proc scan_order_ancestors {node} {
    set path {}
    while {$node ne ""} {
        lappend path $node
        set node [dict get $::parent_of $node]
    }
    return $path
}

proc scan_order_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc scan_order_refine {index leaves members} {
    set dbu [$::block getDbUnitsPerMicron]
    foreach leaf $leaves {
        set flops [dict get $members $leaf]
        set points [lmap flop $flops { scan_order_centre $flop }]
        set centre($leaf) [list [scan_order_mean [lmap point $points { lindex $point 0 }]] \
                               [scan_order_mean [lmap point $points { lindex $point 1 }]]]
        set early($leaf) [scan_order_mean [lmap flop $flops { dict get $::arrival_of [$flop getName] }]]
        set late($leaf)  [scan_order_mean [lmap flop $flops { dict get $::late_of [$flop getName] }]]
        set path($leaf)  [scan_order_ancestors $leaf]
    }

    set scan_in  [scan_order_pin "scan_in\[$index\]"]
    set scan_out [scan_order_pin "scan_out\[$index\]"]
    foreach from $leaves {
        set head($from) [expr {[scan_order_distance $scan_in $centre($from)] / $dbu}]
        set tail($from) [expr {[scan_order_distance $centre($from) $scan_out] / $dbu}]
        foreach to $leaves {
            if {$from eq $to} continue
            foreach node $path($from) {
                if {$node in $path($to)} break
            }
            set skew [expr {$late($to) - $early($from) - [dict get $::spread_of $node]}]
            set cost($from,$to) [expr {[scan_order_distance $centre($from) $centre($to)] / $dbu \
                                       + $::scan_order_weight * max(0.0, $skew)}]
        }
    }

    set order $leaves
    set best [scan_order_cost $order head tail cost]
    set improved 1
    while {$improved} {
        set improved 0
        foreach moved $leaves {
            set rest [lsearch -all -inline -not -exact $order $moved]
            set chosen $order
            for {set position 0} {$position <= [llength $rest]} {incr position} {
                set trial [linsert $rest $position $moved]
                set trial_cost [scan_order_cost $trial head tail cost]
                if {$trial_cost < $best - 1e-6} {
                    set best $trial_cost
                    set chosen $trial
                    set improved 1
                }
            }
            set order $chosen
        }
    }
    return $order
}

proc scan_order_cost {order head_name tail_name cost_name} {
    upvar $head_name head $tail_name tail $cost_name cost
    set total [expr {$head([lindex $order 0]) + $tail([lindex $order end])}]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set total [expr {$total + $cost($from,$to)}]
    }
    return $total
}

# Flip-flops of one leaf, nearest first from the point given
proc scan_order_walk {flops from} {
    set points [lmap flop $flops { list $flop [scan_order_centre $flop] }]
    set walk {}
    while {[llength $points]} {
        set best 0
        set best_distance [scan_order_distance $from [lindex $points 0 1]]
        for {set index 1} {$index < [llength $points]} {incr index} {
            set distance [scan_order_distance $from [lindex $points $index 1]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $points $best] flop from
        lappend walk $flop
        set points [lreplace $points $best $best]
    }
    return $walk
}

# A synchronizer's first stage may sit inside a chain but never at its end.
proc scan_order_first_stage {flop} {
    regexp {_sync\.first_stage} [$flop getName]
}

proc scan_order_settle_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![scan_order_first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} {
        error "scan order: a chain holds first stages only"
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

# The first leaf is walked from the scan input pin, the last one backwards
# from the scan output pin, and every other from where the one before ended.
proc scan_order_chain {index flops} {
    lassign [scan_order_leaves $flops] leaves members
    set leaves [scan_order_refine $index $leaves $members]
    set start [scan_order_pin "scan_in\[$index\]"]
    set chain {}
    foreach leaf $leaves {
        set group [dict get $members $leaf]
        if {$leaf eq [lindex $leaves end] && [llength $leaves] > 1} {
            set walk [lreverse [scan_order_walk $group [scan_order_pin "scan_out\[$index\]"]]]
        } else {
            set walk [scan_order_walk $group $start]
        }
        lappend chain {*}$walk
        set start [scan_order_centre [lindex $walk end]]
    }
    if {[llength $chain] != [llength $flops]} {
        error "scan order: chain $index came out with [llength $chain] of [llength $flops] flip-flops"
    }
    return [scan_order_settle_end $chain]
}

proc scan_order_crossings {chain} {
    set count 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[dict get $::leaf_of [$from getName]] ne [dict get $::leaf_of [$to getName]]} {
            incr count
        }
    }
    return $count
}

proc scan_order_length {chain} {
    set length 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set length [expr {$length + [scan_order_distance [scan_order_centre $from] [scan_order_centre $to]]}]
    }
    return $length
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set scan_lines {}
set scan_pruned 0
set scan_totals {0 0 0 0}
puts [format "%5s  %-7s  %6s  %6s  %13s  %17s" chain branch length leaves "links between" "link length um"]
puts [format "%5s  %-7s  %6s  %6s  %6s  %6s  %8s  %8s" "" "" "" "" before after before after]

foreach entry $scan_chains {
    lassign $entry index branch old_chain
    set chain [scan_order_chain $index $old_chain]

    set old_crossings [scan_order_crossings $old_chain]
    set new_crossings [scan_order_crossings $chain]
    set old_length [expr {double([scan_order_length $old_chain]) / $dbu}]
    set new_length [expr {double([scan_order_length $chain]) / $dbu}]
    set leaves [llength [lindex [scan_order_leaves $old_chain] 0]]
    puts [format "%5d  %-7s  %6d  %6d  %6d  %6d  %8.1f  %8.1f" $index $branch [llength $chain] $leaves \
        $old_crossings $new_crossings $old_length $new_length]
    lset scan_totals 0 [expr {[lindex $scan_totals 0] + $old_crossings}]
    lset scan_totals 1 [expr {[lindex $scan_totals 1] + $new_crossings}]
    lset scan_totals 2 [expr {[lindex $scan_totals 2] + $old_length}]
    lset scan_totals 3 [expr {[lindex $scan_totals 3] + $new_length}]

    # The head takes the delay cell's output straight, and every link the QN
    # net of the flip-flop before it. Buffers that repair put on the old
    # links go once they have no loads.
    set gate [$block findInst scan_out_gate_$index]
    set old_nets [list [[[$gate findITerm A] getNet] getName]]
    foreach flop $old_chain {
        set iterm [$flop findITerm SI]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    [$gate findITerm A] disconnect

    set delay [$block findInst scan_in_delay_$index]
    [[lindex $chain 0] findITerm SI] connect [[$delay findITerm Y] getNet]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        [$to findITerm SI] connect [scan_order_output_net $from]
    }

    # The scan output gate follows the new tail and takes scan_en from its
    # SE net. The delay cell, gate and port buffer go beside their new
    # flip-flops, and the stage's legalization settles them.
    set tail [lindex $chain end]
    [$gate findITerm A] connect [scan_order_output_net $tail]
    set enable [$gate findITerm B]
    set old_enable [$enable getNet]
    $enable disconnect
    $enable connect [[$tail findITerm SE] getNet]
    lappend old_nets [$old_enable getName]

    foreach net $old_nets {
        incr scan_pruned [scan_order_prune $net]
    }

    set moves [list scan_in_delay_$index [lindex $chain 0] scan_out_gate_$index $tail]
    set port_buffer [[scan_order_driver [$block findNet "scan_out\[$index\]"]] getInst]
    if {[scan_order_is_buffer $port_buffer]} {
        lappend moves [$port_buffer getName] $tail
    }
    foreach {name flop} $moves {
        set inst [$block findInst $name]
        $inst setLocation {*}[$flop getLocation]
        $inst setPlacementStatus PLACED
    }

    lappend scan_lines "chain $index $branch [llength $chain] [lmap flop $chain { $flop getName }]"
}

lassign $scan_totals old_crossings new_crossings old_length new_length
puts [format "%5s  %-7s  %6s  %6s  %6d  %6d  %8.1f  %8.1f" all "" "" "" \
    $old_crossings $new_crossings $old_length $new_length]
puts "scan order: $scan_pruned buffers removed from old links"

set channel [open $layout_dir/scan_chains.txt w]
foreach line $scan_lines {
    puts $channel $line
}
close $channel
