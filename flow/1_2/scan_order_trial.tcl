# ==============================================================================
# scan_order_trial.tcl
# Scan links timed before and after the reorder
# ==============================================================================

source flow/1_2/session.tcl
read_stage 3_tree 1

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(SCAN_ORDER_REPORT)
set margin $::env(SCAN_ORDER_MARGIN)

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------------------

proc trial_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc trial_leaf {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "scan order trial: no clock buffer drives [$flop getName]"
}

# Every SI pin, heads included, with its hold slack at the session's corner.
# A link's length is the distance from the QN pin of the flip-flop before it.
proc trial_links {} {
    set links {}
    set channel [open $::layout_dir/scan_chains.txt]
    while {[gets $channel line] >= 0} {
        set previous ""
        foreach name [lrange $line 4 end] {
            set flop [$::block findInst $name]
            set pin  [get_pins $name/SI]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {![string is double -strict $hold] || ![string is double -strict $setup]} {
                error "scan order trial: $name/SI is not timed"
            }
            set length 0.0
            set between 0
            if {$previous ne ""} {
                lassign [trial_centre [$previous findITerm QN]] x0 y0
                lassign [trial_centre [$flop findITerm SI]] x1 y1
                set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
                set between [expr {[trial_leaf $previous] ne [trial_leaf $flop]}]
            }
            lappend links [list $name $hold $setup $length $between [expr {$previous ne ""}]]
            set previous $flop
        }
    }
    close $channel
    return $links
}

# From each scan_in pin to its chain head and from each tail to its scan_out
# pin
proc trial_pin_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc trial_port_distance {} {
    set distance 0.0
    set channel [open $::layout_dir/scan_chains.txt]
    while {[gets $channel line] >= 0} {
        set index [lindex $line 1]
        set ends [list "scan_in\[$index\]" [[$::block findInst [lindex $line 4]] findITerm SI] \
                       "scan_out\[$index\]" [[$::block findInst [lindex $line end]] findITerm QN]]
        foreach {port iterm} $ends {
            lassign [trial_pin_centre $port] x0 y0
            lassign [trial_centre $iterm] x1 y1
            set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
        }
    }
    close $channel
    return $distance
}

proc trial_summary {links} {
    set count 0
    set below_zero 0
    set below_20 0
    set length 0.0
    set between 0
    set worst_hold 1e9
    set worst_setup 1e9
    set longest 0.0
    set long 0
    foreach link $links {
        lassign $link name hold setup link_length link_between linked
        incr count
        incr below_zero [expr {$hold < 0}]
        incr below_20 [expr {$hold < 20}]
        set length [expr {$length + $link_length}]
        incr between $link_between
        set worst_hold [expr {min($worst_hold, $hold)}]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set longest [expr {max($longest, $link_length)}]
        incr long [expr {$link_length > 50}]
    }
    return [list $count $below_zero $below_20 $between $length $worst_hold $worst_setup $longest $long]
}

set channel [open $report w]
lassign [trial_summary [trial_links]] count below_zero below_20 between length worst_hold worst_setup longest long
puts $channel [format "%-36s %10s" corner $corner]
puts $channel [format "%-36s %10d" "SI endpoints" $count]
puts $channel [format "%-36s %10d" "links between leaves" $between]
puts $channel [format "%-36s %10.1f" "link length um" $length]
puts $channel [format "%-36s %10.1f" "longest link um" $longest]
puts $channel [format "%-36s %10d" "links over 50 um" $long]
puts $channel [format "%-36s %10d" "hold below 0 ps" $below_zero]
puts $channel [format "%-36s %10d" "hold below 20 ps" $below_20]
puts $channel [format "%-36s %10.2f" "worst hold ps" $worst_hold]
puts $channel [format "%-36s %10.2f" "worst setup ps" $worst_setup]
puts $channel [format "%-36s %10.1f" "scan port distance um" [trial_port_distance]]
puts $channel [format "%-36s %10d" "slew violations" [sta::max_slew_violation_count]]
puts $channel [format "%-36s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
close $channel

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The repair of the 1.2 stage, at the margin given. A cell counts for the
# scan links when everything it drives, through other new cells, is an SI pin.
proc trial_scan_cell {name inserted} {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load_name [[$load getInst] getName]
            if {[dict exists $inserted $load_name]} {
                if {![trial_scan_cell $load_name $inserted]} {
                    return 0
                }
            } elseif {[[$load getMTerm] getName] ne "SI"} {
                return 0
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
    }
    return 1
}

if {$margin ne ""} {
    set channel [open $report a]
    source flow/1_2/repair.tcl
    set listed [hold_repair $margin $layout_dir/hold_cells_$margin.txt]
    set inserted [dict create]
    foreach name $listed {
        dict set inserted $name 1
    }
    set scan_cells 0
    set scan_area 0.0
    set all_area 0.0
    foreach name $listed {
        set master [[$block findInst $name] getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set all_area [expr {$all_area + $area}]
        if {[trial_scan_cell $name $inserted]} {
            incr scan_cells
            set scan_area [expr {$scan_area + $area}]
        }
    }
    estimate_parasitics -placement
    lassign [trial_summary [trial_links]] count below_zero below_20 between length worst_hold
    puts $channel [format "%-36s %10s" "hold margin ps" $margin]
    puts $channel [format "%-36s %10d" "hold cells" [llength $listed]]
    puts $channel [format "%-36s %10.2f" "hold cell area um2" $all_area]
    puts $channel [format "%-36s %10d" "hold cells on scan links" $scan_cells]
    puts $channel [format "%-36s %10.2f" "scan hold cell area um2" $scan_area]
    puts $channel [format "%-36s %10.2f" "worst hold after repair ps" $worst_hold]
    close $channel
}
puts "scan order trial: $report written"
