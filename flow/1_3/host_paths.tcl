# ==============================================================================
# host_paths.tcl
# Worst host input and output paths of a layout at SS
# ==============================================================================

# HOST_PATHS_LAYOUT is a DEF or a stage database, read with the SPEF of
# HOST_PATHS_SPEF and the constraints of HOST_PATHS_SDC. With
# HOST_PATHS_EXTRACT=1 the layout is extracted as sign-off extracts it and
# the SPEF is written to HOST_PATHS_SPEF instead. The report goes to
# HOST_PATHS_OUT. A path with a net that the SPEF leaves unannotated stops the
# session, since its wire share would read zero.

source flow/1_3/session.tcl

set layout $::env(HOST_PATHS_LAYOUT)
set spef   $::env(HOST_PATHS_SPEF)
set sdc    $::env(HOST_PATHS_SDC)
set out    $::env(HOST_PATHS_OUT)
set extract [expr {[info exists ::env(HOST_PATHS_EXTRACT)] && $::env(HOST_PATHS_EXTRACT) eq "1"}]

if {$corner ne "SS"} {
    error "host paths: setup is timed at SS, not $corner"
}
set inputs [list $layout $sdc]
if {!$extract} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        error "host paths: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Layout, parasitics, constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::port_delays {}
switch -- [file extension $layout] {
    .odb    { read_db $layout }
    .def    { read_def $layout }
    default { error "host paths: $layout is neither a DEF nor a database" }
}
load_wire_models
if {$extract} {
    read_sdc $sdc
    extract_signoff $spef
} else {
    use_parasitics $spef
    read_sdc $sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock [lindex [get_clocks clk_core] 0]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [lrange [split [sta::redirect_string_end] \n] 1 end] { string trim $line }]

# The budgets are stated from this register's late clock arrival.
set words [at_mean_arrival clk_core]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    error "host paths: clk_core has no reference register"
}
set reference_pin  [lindex $words $at+1]
set reference_late [lindex [port_arrival $reference_pin clk_core] 1]

# name, direction, port patterns
set groups {
    {host_req_ready  input  {host_req_ready}}
    {host_cpl_valid  input  {host_cpl_valid}}
    {host_cpl_tag    input  {host_cpl_tag*}}
    {host_cpl_data   input  {host_cpl_data*}}
    {host_req_valid  output {host_req_valid}}
    {host_req_addr   output {host_req_addr*}}
    {host_req_tag    output {host_req_tag*}}
    {host_cpl_ready  output {host_cpl_ready}}
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc instance_name {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

proc flavor {master} {
    switch -regexp -- $master {
        {_SL$}  { return SLVT }
        {_L$}   { return LVT }
        {_R$}   { return RVT }
        default { return macro }
    }
}

proc center {rect} {
    list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $::dbu}] \
         [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $::dbu}]
}

proc worst_path {direction ports} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -slack_max 1e30]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -slack_max 1e30]
    }
    set worst ""
    foreach end $ends {
        if {[sta::PathEnd_is_unconstrained $end]} continue
        if {$worst eq "" || [sta::PathEnd_slack $end] < [sta::PathEnd_slack $worst]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "host paths: no constrained host $direction path from or to [get_full_name [lindex $ports 0]]"
    }
    return $worst
}

# Figures of a path: its port, port register and that register's data and
# clock pins, the launch clock arrival, the cells and nets in order (kind,
# name, cell or load pin, delay) with their sums. The clock-to-output of the
# launching register counts as a cell delay.
proc path_figures {direction end} {
    set points [sta::PathEnd_points $end]
    set start  [sta::Path_pin [lindex $points 0]]
    set finish [sta::PathEnd_pin $end]
    if {$direction eq "input"} {
        set port     [get_full_name $start]
        set data_pin $finish
    } else {
        set port     [get_full_name $finish]
        set data_pin $start
    }
    set register  [instance_name $data_pin]
    set clock_pin [lindex [get_pins -quiet [list $register/CLK $register/clk]] 0]
    if {$clock_pin eq ""} {
        error "host paths: no clock pin on $register"
    }
    set register_late [lindex [port_arrival $clock_pin clk_core] 1]

    set rows  {}
    set cells {}
    set cell_delay 0.0
    set wire_delay 0.0
    set last [sta::Path_arrival [lindex $points 0]]
    if {$direction eq "output"} {
        set launch [expr {[ps $last] - $register_late}]
        set master [get_property [get_cells $register] ref_name]
        lappend rows [list cell [get_full_name $start] $master $launch]
        lappend cells $master
        set cell_delay $launch
    }
    foreach point [lrange $points 1 end] {
        set pin     [sta::Path_pin $point]
        set arrival [sta::Path_arrival $point]
        set step    [ps [expr {$arrival - $last}]]
        set last    $arrival
        set name    [get_full_name $pin]
        if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
            set master [get_property [get_cells [instance_name $pin]] ref_name]
            lappend rows [list cell $name $master $step]
            lappend cells $master
            set cell_delay [expr {$cell_delay + $step}]
        } else {
            lappend rows [list net [get_full_name [get_nets -of_objects $pin]] "to $name" $step]
            set wire_delay [expr {$wire_delay + $step}]
        }
    }

    foreach point $points {
        set name [get_full_name [sta::Path_pin $point]]
        if {$name in $::unannotated} {
            error "host paths: $name drives a net without parasitics"
        }
    }

    dict create port $port register $register data_pin $data_pin register_late $register_late \
        rows $rows cells $cells cell_delay $cell_delay wire_delay $wire_delay
}

proc path_lines {direction end} {
    set figures [path_figures $direction $end]
    dict with figures {}

    # Register and port pin
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "host paths: no port $port in the layout"
    }
    lassign [center [$bterm getBBox]] port_x port_y
    set inst  [$::block findInst $register]
    set iterm [$inst findITerm [get_property $data_pin lib_pin_name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        error "host paths: [get_full_name $data_pin] has no shape"
    }
    set pin_x [expr {$pin_x / double($::dbu)}]
    set pin_y [expr {$pin_y / double($::dbu)}]
    lassign [center [$inst getBBox]] register_x register_y
    set distance [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]

    set vts [lsort -unique [lmap master $cells { flavor $master }]]
    set points [sta::PathEnd_points $end]
    set lines {}

    lappend lines [format "  %-30s %s" startpoint [get_full_name [sta::Path_pin [lindex $points 0]]]]
    lappend lines [format "  %-30s %s" endpoint [get_full_name [sta::PathEnd_pin $end]]]
    lappend lines [format "  %-30s %s (%s)" "port register" $register [get_property [get_cells $register] ref_name]]
    lappend lines [format "  %-30s %8.2f %8.2f" "register x y um" $register_x $register_y]
    lappend lines [format "  %-30s %8.2f %8.2f" "register pin x y um" $pin_x $pin_y]
    lappend lines [format "  %-30s %8.2f %8.2f" "port pin x y um" $port_x $port_y]
    lappend lines [format "  %-30s %8.2f" "distance to port um" $distance]
    lappend lines [format "  %-30s %8d" "cells" [llength $cells]]
    lappend lines [format "  %-30s %s" "flavors" [join $vts " "]]
    lappend lines [format "  %-30s %8.1f" "cell delay ps" $cell_delay]
    lappend lines [format "  %-30s %8.1f" "wire delay ps" $wire_delay]
    if {$direction eq "input"} {
        lappend lines [format "  %-30s %8.1f" "port arrival ps" [ps [sta::Path_arrival [lindex $points 0]]]]
        lappend lines [format "  %-30s %8.1f" "capture clock arrival ps" [ps [sta::PathEnd_target_clk_delay $end]]]
        lappend lines [format "  %-30s %8.1f" "library setup ps" [ps [sta::PathEnd_margin $end]]]
    } else {
        lappend lines [format "  %-30s %8.1f" "launch clock arrival ps" $register_late]
        lappend lines [format "  %-30s %8.1f" "output delay ps" [ps [sta::PathEnd_margin $end]]]
    }
    lappend lines [format "  %-30s %8.1f" "reconvergence ps" [ps [sta::PathEnd_crpr $end]]]
    lappend lines [format "  %-30s %8.1f" "slack ps" [ps [sta::PathEnd_slack $end]]]
    lappend lines ""
    lappend lines [format "  %-4s %-58s %-26s %8s" kind name cell ps]
    foreach row $rows {
        lassign $row kind name detail step
        lappend lines [format "  %-4s %-58s %-26s %8.1f" $kind $name $detail $step]
    }
    lappend lines ""
    return $lines
}

# ------------------------------------------------------------------------------
# Worst path of each port group
# ------------------------------------------------------------------------------

file delete -force $out
set channel [open $out.new w]
puts $channel "layout      $layout"
puts $channel "parasitics  $spef"
puts $channel "constraints $sdc, clk_core [format %.0f [ps [$clock period]]] ps, corner $corner"
puts $channel [format "reference   %s, late clock arrival %.1f ps" [get_full_name $reference_pin] $reference_late]
puts $channel ""
puts $channel [format "%-15s %-6s %8s %5s %8s %8s  %-28s %s" group dir slack cells "cell ps" "wire ps" startpoint endpoint]

# A search frees the path ends of the one before, so each path is written
# out before the next group is searched.
set details {}
set worst   {}
foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "host paths: group $name matches no port"
    }
    set end [worst_path $direction $ports]
    set figures [path_figures $direction $end]
    set slack [ps [sta::PathEnd_slack $end]]
    set start  [sta::Path_pin [lindex [sta::PathEnd_points $end] 0]]
    set finish [sta::PathEnd_pin $end]
    puts $channel [format "%-15s %-6s %8.1f %5d %8.1f %8.1f  %-28s %s" $name $direction $slack \
        [llength [dict get $figures cells]] [dict get $figures cell_delay] [dict get $figures wire_delay] \
        [get_full_name $start] [get_full_name $finish]]
    lappend details "=== $name" {*}[path_lines $direction $end]
    if {![dict exists $worst $direction] || $slack < [lindex [dict get $worst $direction] 0]} {
        dict set worst $direction [list $slack $name $start $finish]
    }
}
puts $channel ""
foreach direction {input output} {
    puts $channel [format "worst host %-6s %s" $direction [lindex [dict get $worst $direction] 1]]
}
puts $channel ""

# ------------------------------------------------------------------------------
# Each group's worst path, the two worst in full
# ------------------------------------------------------------------------------

puts $channel [join $details \n]
close $channel

foreach direction {input output} {
    lassign [dict get $worst $direction] slack name start finish
    report_checks -from $start -to $finish -path_delay max -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 1 >> $out.new
}

file rename -force $out.new $out
puts [exec cat $out]
