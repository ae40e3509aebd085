# ==============================================================================
# path_groups.tcl
# Setup of a stage of 1.4 at SS, by path group
# ==============================================================================

# Every endpoint's worst setup path in the functional mode of 1.4, at
# SS, on the stage's parasitics (PATH_GROUPS_STAGE, PATH_GROUPS_PARASITICS:
# placement, global_routing or a SPEF), sorted into the groups that the plan
# of 1.4 names. For each group: worst slack, endpoints below 0, and on
# its worst path the macro clock-to-output, the logic depth (cells that
# drive, the launching one excluded) and the wire delay (sum of the delays
# into the cells' inputs). The table goes to PATH_GROUPS_OUT.

source flow/1_4/session.tcl

set stage       $::env(PATH_GROUPS_STAGE)
set parasitics  $::env(PATH_GROUPS_PARASITICS)
set sdc         constraints_1_4/func.sdc
set tree_built  [expr {[string index $stage 0] >= 3}]
if {[info exists ::env(PATH_GROUPS_SDC)]} {
    set sdc $::env(PATH_GROUPS_SDC)
}

if {$parasitics eq "global_routing"} {
    read_stage $stage $tree_built $sdc
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    use_parasitics global_routing
} else {
    read_stage $stage $tree_built $sdc $parasitics
}

set block [ord::get_db_block]

proc pin_inst_name {pin} {
    set name [get_full_name $pin]
    return [file dirname [string map {/ " "} $name]]
}

# Kind of a path's start or end: port, macro, gate (the clock gates and
# dividers of u_clkrst) or register.
proc point_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match u_clkrst.* $name]} {
        return gate
    }
    return register
}

proc group_of {path_end} {
    set start [get_full_name [sta::PathEnd_startpoint $path_end]]
    set end   [get_full_name [sta::PathEnd_pin $path_end]]
    set start_kind [point_kind [sta::PathEnd_startpoint $path_end]]
    set end_kind   [point_kind [sta::PathEnd_pin $path_end]]
    set from [sta::PathEnd_startpoint_clock $path_end]
    set to   [sta::PathEnd_endpoint_clock $path_end]
    set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
    set to   [expr {$to eq "NULL" ? "" : [get_name $to]}]
    if {[sta::PathEnd_is_path_delay $path_end]} {
        return "handshake and reset bounds"
    }
    if {$start_kind eq "port" && [string match host_* $start]} {
        return "host inputs (550 ps)"
    }
    if {$end_kind eq "port" && [string match host_* $end]} {
        return "host outputs (500 ps)"
    }
    if {$start_kind eq "port" || $end_kind eq "port"} {
        return "other ports"
    }
    if {$start_kind eq "gate" || $end_kind eq "gate"} {
        return "dividers and gates"
    }
    if {$from eq "clk_core" && $to eq "clk_half"} {
        return "core to half"
    }
    if {$from eq "clk_half" && $to eq "clk_core"} {
        return "half to core"
    }
    if {$from eq "clk_core" && $to eq "clk_core" && $start_kind eq "macro" && $end_kind eq "macro"} {
        return "update loop (macro read to write data)"
    }
    if {$from eq "clk_core" && $to eq "clk_core" && $start_kind eq "macro"} {
        return "macro read to registers"
    }
    if {$from eq "clk_core" && $to eq "clk_core" && $end_kind eq "macro"} {
        return "registers to macros"
    }
    return "other $from to $to"
}

# Launch delay (the clock-to-output of the launching register or macro, from
# the clock's arrival at it), logic depth and wire delay of a path, in ps
proc path_figures {path_end} {
    set points [sta::PathEnd_points $path_end]
    set start  [sta::Path_pin [lindex $points 0]]
    set launch 0.0
    if {[point_kind $start] ne "port"} {
        set name  [get_full_name $start]
        set inst  [string range $name 0 [expr {[string last / $name] - 1}]]
        set clock [get_name [sta::PathEnd_startpoint_clock $path_end]]
        set clock_pin [lindex [get_pins -quiet [list $inst/clk $inst/CLK]] 0]
        if {$clock_pin eq ""} {
            error "path groups: no clock pin on $inst"
        }
        set late [lindex [port_arrival $clock_pin $clock] 1]
        set launch [expr {[sta::Path_arrival [lindex $points 0]] * 1e12 - $late}]
    }
    set depth 0
    set wire  0.0
    set last  [sta::Path_arrival [lindex $points 0]]
    foreach point [lrange $points 1 end] {
        set pin     [sta::Path_pin $point]
        set arrival [sta::Path_arrival $point]
        set step [expr {($arrival - $last) * 1e12}]
        if {[get_property $pin direction] eq "output" && [point_kind $pin] ne "port"} {
            incr depth
        } else {
            set wire [expr {$wire + $step}]
        }
        set last $arrival
    }
    list [point_kind $start] $launch $depth $wire
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30]

set groups [dict create]
foreach path_end $ends {
    if {[sta::PathEnd_is_unconstrained $path_end]} continue
    set group [group_of $path_end]
    set slack [expr {[sta::PathEnd_slack $path_end] * 1e12}]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create worst 1e30 failing 0 endpoints 0 path {}]
    }
    dict with groups $group {
        incr endpoints
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
            set path $path_end
        }
    }
}

set channel [open $::env(PATH_GROUPS_OUT) w]
puts $channel "# Setup at SS, functional mode of 1.4, stage $stage on $parasitics parasitics"
puts $channel "# macro_ps: clock-to-output of the macro that launches the worst path, '-' for a"
puts $channel "# register or port; depth: cells that drive on it, the launching one excluded;"
puts $channel "# wire_ps: the delays into the cells' inputs along it"
puts $channel [format "%-40s %9s %8s %9s %9s %6s %8s  %s" group worst_ps failing endpoints macro_ps depth wire_ps worst_path]
foreach group [lsort [dict keys $groups]] {
    dict with groups $group {
        lassign [path_figures $path] kind launch depth wire
        set macro [expr {$kind eq "macro" ? [format %.1f $launch] : "-"}]
        set route "[get_full_name [sta::PathEnd_startpoint $path]] -> [get_full_name [sta::PathEnd_pin $path]]"
        puts $channel [format "%-40s %9.1f %8d %9d %9s %6d %8.1f  %s" \
            $group $worst $failing $endpoints $macro $depth $wire $route]
    }
}
close $channel
puts "path groups of $stage written to $::env(PATH_GROUPS_OUT)"
