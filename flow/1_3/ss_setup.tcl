# ==============================================================================
# ss_setup.tcl
# Setup at SS of a hold stage's input or result
# ==============================================================================

source flow/1_3/session.tcl

set stage      $::env(SS_SETUP_STAGE)
set parasitics $::env(SS_SETUP_PARASITICS)
set hold_list  $::env(SS_SETUP_HOLD_LIST)
set figures    $::env(SS_SETUP_FIGURES)
set sdc        constraints_1_3/func.sdc

if {$corner ne "SS"} {
    error "ss setup: the session is at $corner, not SS"
}

file delete -force $figures

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {$parasitics eq "global_routing"} {
    read_stage $stage 1 $sdc
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    use_parasitics global_routing
} else {
    read_stage $stage 1 $sdc $parasitics
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Every endpoint's worst setup slack
# ------------------------------------------------------------------------------

set endpoint_limit 1000000

proc setup_ends {args} {
    set ends [find_timing_paths -path_delay max -group_path_count $::endpoint_limit \
        -endpoint_path_count 1 -slack_max 1e30 {*}$args]
    if {[llength $ends] >= $::endpoint_limit} {
        error "ss setup: $::endpoint_limit endpoints reached"
    }
    lmap end $ends {
        if {[sta::PathEnd_is_unconstrained $end]} continue
        set end
    }
}

set worst    {}
set negative 0
foreach end [setup_ends] {
    set slack [expr {[sta::PathEnd_slack $end] * 1e12}]
    dict set worst [get_full_name [sta::PathEnd_pin $end]] $slack
    if {$slack < 0} {
        incr negative
    }
}
if {[dict size $worst] == 0} {
    error "ss setup: no constrained setup endpoint in $stage"
}
set worst_slack [tcl::mathfunc::min {*}[dict values $worst]]

# ------------------------------------------------------------------------------
# Endpoints whose worst path runs through a hold cell
# ------------------------------------------------------------------------------

# An endpoint whose worst path avoids every hold cell would keep its slack
# without them, so only those through a cell lost setup to the stage. The
# cost on such a path is the delay of its hold cells, from input to output.
set names {}
if {$hold_list ne ""} {
    set channel [open $hold_list]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {[$block findInst $name] eq "NULL"} {
            close $channel
            error "ss setup: hold cell $name of $hold_list is not in $stage"
        }
        lappend names $name
    }
    close $channel
}

set hold_insts [dict create]
foreach name $names {
    dict set hold_insts $name 1
}

set through         0
set through_failing 0
set hold_only       0
set worst_through   ""
set largest_cost    0.0
if {[llength $names]} {
    set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
    foreach end [setup_ends -through $outputs] {
        set endpoint [get_full_name [sta::PathEnd_pin $end]]
        set slack [expr {[sta::PathEnd_slack $end] * 1e12}]
        if {$slack > [dict get $worst $endpoint] + 0.001} continue

        set cost 0.0
        set last ""
        foreach point [sta::PathEnd_points $end] {
            set pin [sta::Path_pin $point]
            set arrival [sta::Path_arrival $point]
            set pin_name [get_full_name $pin]
            set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            if {[dict exists $hold_insts $inst] && [get_property $pin direction] eq "output" && $last ne ""} {
                set cost [expr {$cost + ($arrival - $last) * 1e12}]
            }
            set last $arrival
        }

        incr through
        if {$slack < 0} {
            incr through_failing
            if {$slack + $cost >= 0} {
                incr hold_only
            }
        }
        if {$worst_through eq "" || $slack < $worst_through} {
            set worst_through $slack
        }
        set largest_cost [expr {max($largest_cost, $cost)}]
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set channel [open $figures.new w]
puts $channel "stage $stage"
puts $channel "parasitics [file tail $parasitics]"
puts $channel [format "endpoints %d" [dict size $worst]]
puts $channel [format "worst_ps %.1f" $worst_slack]
puts $channel [format "failing %d" $negative]
puts $channel [format "hold_cells %d" [llength $names]]
puts $channel [format "through %d" $through]
puts $channel [format "through_failing %d" $through_failing]
puts $channel [format "failing_by_hold_cells %d" $hold_only]
puts $channel "worst_through_ps [expr {$worst_through eq "" ? "-" : [format %.1f $worst_through]}]"
puts $channel [format "largest_cost_ps %.1f" $largest_cost]
close $channel
file rename -force $figures.new $figures
puts "setup at SS of $stage written to $figures"
