# ==============================================================================
# hold_guard.tcl
# Setup at SS of a hold stage's result
# ==============================================================================

# A hold stage repairs at FF, where setup is never short. Its result is timed
# here at SS on the stage's own parasitics: the worst setup of the design,
# and the worst setup through each hold cell that the stage inserted. A hold
# cell on a path below the stage's setup margin fails the stage, since its
# padding has then reached the long branch of an endpoint (finding G3).

source flow/1_3/session.tcl

set stage      $::env(GUARD_STAGE)
set parasitics $::env(GUARD_PARASITICS)
set margin     $::env(GUARD_MARGIN)
set report     $::env(GUARD_REPORT)

if {$parasitics eq "global_routing"} {
    read_stage $stage 1
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    use_parasitics global_routing
} else {
    read_stage $stage 1 "" $parasitics
}

# Damage for the guard's own case
if {[info exists ::env(GUARD_CASE)]} {
    source $::env(GUARD_CASE)
}

set cells {}
foreach list $::env(GUARD_LISTS) {
    set channel [open $list]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} {
            lappend cells $name
        }
    }
    close $channel
}
if {[info exists case_cells]} {
    lappend cells {*}$case_cells
}

# ------------------------------------------------------------------------------
# Setup through each hold cell
# ------------------------------------------------------------------------------

set worst_design [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_cell   1e30
set worst_name   ""
set short        {}
foreach name $cells {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} {
        error "hold guard: no output pin Y on hold cell $name"
    }
    set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        continue
    }
    set slack [expr {[sta::PathEnd_slack [lindex $ends 0]] * 1e12}]
    if {$slack < $worst_cell} {
        set worst_cell $slack
        set worst_name $name
    }
    if {$slack < $margin} {
        lappend short [format "%s %.1f %s" $name $slack [get_full_name [sta::PathEnd_pin [lindex $ends 0]]]]
    }
}

set channel [open $report w]
puts $channel [format "stage %s at SS on %s parasitics, setup margin %.1f ps" $stage $parasitics $margin]
puts $channel [format "worst setup of the design      %8.1f ps" $worst_design]
puts $channel [format "hold cells of the stage        %8d" [llength $cells]]
if {$worst_name ne ""} {
    puts $channel [format "worst setup through them       %8.1f ps (%s)" $worst_cell $worst_name]
} else {
    puts $channel "worst setup through them              - (no timed path)"
}
puts $channel [format "below the margin               %8d" [llength $short]]
foreach line $short {
    puts $channel "  $line"
}
if {[llength $short]} {
    puts $channel "HOLD GUARD FAIL: [llength $short] hold cells of $stage on paths below $margin ps at SS"
} else {
    puts $channel "HOLD GUARD PASS: no hold cell of $stage on a path below $margin ps at SS"
}
close $channel

if {[llength $short]} {
    error "hold guard: [llength $short] hold cells of $stage on paths below $margin ps at SS, see $report"
}
