# ==============================================================================
# crossing_report_1_7.tcl
# Crossing-path timing and clock skew of 1.7 at one corner
# ==============================================================================

# Run by the router, which times the core gate's rising edge where OpenSTA
# alone passes none through a gate enabled by a constant.

# ------------------------------------------------------------------------------
# Routed block at one corner
# ------------------------------------------------------------------------------

# Only the one corner's libraries are loaded, because with several corners a
# divided clock's latency mixes them.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)

foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                             AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# CROSSING_SDC names other functional constraints.
set constraints constraints_1_7/func.sdc
if {[info exists ::env(CROSSING_SDC)]} {
    set constraints $::env(CROSSING_SDC)
}

set clock_tree_built 1
read_sdc $constraints

# Damaged case
if {[info exists ::env(CROSSING_CASE)]} {
    source $::env(CROSSING_CASE)
}

report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------------------

set report   [open $::env(CROSSING_REPORT) w]
set failures {}

proc emit {line} {
    puts $line
    puts $::report $line
}

proc fail {what} {
    lappend ::failures $what
}

proc register_of {pin} {
    regsub {/[^/]+$} [get_full_name $pin] ""
}

emit "Crossing-path timing and skew of kajaani_txp at $corner"
emit ""
emit "Layout       $::env(LAYOUT_DB)"
emit "Parasitics   $::env(LAYOUT_SPEF)"
emit "Constraints  $constraints"
if {[info exists ::env(CROSSING_CASE)]} {
    emit "Damage       $::env(CROSSING_CASE)"
}

# ------------------------------------------------------------------------------
# Sinks by branch
# ------------------------------------------------------------------------------

# Each flip-flop and macro belongs to the gate or port that heads its clock
# net, through the buffers of the tree.
proc clock_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set branch_of {
    u_clkrst.u_core_gate.u_cell    clk_core
    u_clkrst.u_half_gate.u_cell    clk_half
    u_clkrst.u_quarter_gate.u_cell clk_quarter
    clk_ring                       clk_ring
}

# Latency of the rising clock edge at a pin, in ps, midway between its early
# and late arrival.
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "crossing report: no rising clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set sinks         {}
set clock_of_inst {}
set launch_pins   {}
set clock_pins    [concat [all_registers -clock_pins] [get_pins -quiet *.u_macro/clk]]
foreach pin $clock_pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_of_inst $name]} continue
    set head [clock_head [[$block findInst $name] findITerm [get_name [$pin port]]]]
    if {![dict exists $branch_of $head]} {
        fail "sink $name is clocked from $head, outside the four branches"
        continue
    }
    set clock [dict get $branch_of $head]
    dict set sinks $clock $name [latency $pin]
    dict set clock_of_inst $name $clock
    dict lappend launch_pins $clock $pin
}

# ------------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ------------------------------------------------------------------------------

set insertion_limits {clk_core 350 clk_half 420 clk_quarter 420 clk_ring -}
set skew_limit       80

emit ""
emit "1. Insertion delay and skew within each clock"
emit ""
emit "Arrival of the rising clock edge at each flip-flop and macro, midway"
emit "between its early and late arrival."
emit ""
emit [format "%-12s %6s %8s %8s %8s %8s %9s  %s" clock sinks min_ps mean_ps max_ps skew_ps limit_ps verdict]
foreach clock {clk_core clk_half clk_quarter clk_ring} {
    if {![dict exists $sinks $clock]} {
        emit [format "%-12s %6d %8s %8s %8s %8s %9s  %s" $clock 0 - - - - - FAIL]
        fail "$clock has no sinks"
        continue
    }
    set values [dict values [dict get $sinks $clock]]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit  [dict get $insertion_limits $clock]
    set verdict PASS
    if {$limit ne "-" && $high > $limit} {
        set verdict FAIL
        fail [format "%s insertion delay %.1f ps over %d" $clock $high $limit]
    }
    if {$high - $low > $skew_limit} {
        set verdict FAIL
        fail [format "%s skew %.1f ps over %d" $clock [expr {$high - $low}] $skew_limit]
    }
    emit [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %9s  %s" $clock [llength $values] \
        $low $mean $high [expr {$high - $low}] $limit $verdict]
}

# ------------------------------------------------------------------------------
# Crossings between clk_core and the divided clocks
# ------------------------------------------------------------------------------

# Crossing directions in the RTL
#   core to half     slot writes and macro reads into the fetch arbiter
#   half to core     revisit choice and fetch status from the fetch arbiter
#   core to quarter  core reset into the hint capture
#   quarter to core  captured hints into the hint buffer
set directions {
    clk_core    clk_half
    clk_half    clk_core
    clk_core    clk_quarter
    clk_quarter clk_core
}

# Worst path into each endpoint of a capture clock from the launch clock's
# registers, kept only where the endpoint is a register or macro of that
# clock, so that port paths stay out.
set path_limit 1000000

proc crossing_ends {delay from to} {
    set ends [find_timing_paths -path_delay $delay -from [dict get $::launch_pins $from] \
        -to [get_clocks $to] -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $::path_limit} {
        error "crossing report: $from to $to reached $::path_limit endpoints"
    }
    set kept {}
    foreach end $ends {
        set capture [register_of [$end pin]]
        if {[dict exists $::clock_of_inst $capture] && [dict get $::clock_of_inst $capture] eq $to} {
            lappend kept $end
        }
    }
    return $kept
}

proc worst_slack {ends} {
    if {[llength $ends] == 0} {
        return -
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    format "%.1f" [expr {$worst * 1e12}]
}

emit ""
emit "2. Crossings between clk_core and the divided clocks"
emit ""
emit "A pair is a launch register or macro in the fan-in of a timed endpoint of"
emit "the other clock. Skew is the capture arrival less the launch arrival over"
emit "every pair, and must lie within $skew_limit ps either way. Setup and hold are"
emit "the worst slacks into those endpoints."
emit ""
emit [format "%-24s %7s %9s %9s %11s %11s  %s" direction pairs setup_ps hold_ps skew_min_ps skew_max_ps verdict]
set worst_pairs {}
foreach {from to} $directions {
    set setup_ends [crossing_ends max $from $to]
    set hold_ends  [crossing_ends min $from $to]

    # Every launch register of the other clock in the fan-in of a timed
    # endpoint makes a pair with the endpoint's register.
    set endpoints {}
    foreach end [concat $setup_ends $hold_ends] {
        dict set endpoints [get_full_name [$end pin]] [$end pin]
    }
    set pairs {}
    foreach pin [dict values $endpoints] {
        set capture [register_of $pin]
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            set launch [register_of $start]
            if {[dict exists $clock_of_inst $launch] && [dict get $clock_of_inst $launch] eq $from} {
                dict set pairs "$launch $capture" \
                    [expr {[dict get $sinks $to $capture] - [dict get $sinks $from $launch]}]
            }
        }
    }

    set name "$from to $to"
    if {[dict size $pairs] == 0} {
        emit [format "%-24s %7d %9s %9s %11s %11s  %s" $name 0 - - - - FAIL]
        fail "$name: no register pair found"
        continue
    }
    if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
        fail "$name: [llength $setup_ends] setup and [llength $hold_ends] hold endpoints"
    }
    set skews [dict values $pairs]
    set low   [tcl::mathfunc::min {*}$skews]
    set high  [tcl::mathfunc::max {*}$skews]
    set worst ""
    dict for {pair skew} $pairs {
        if {$worst eq "" || abs($skew) > abs([lindex $worst 1])} {
            set worst [list $pair $skew]
        }
    }
    dict set worst_pairs $name $worst
    set verdict PASS
    if {max(abs($low), abs($high)) > $skew_limit} {
        set verdict FAIL
        fail [format "%s skew %.1f to %.1f ps beyond %d" $name $low $high $skew_limit]
    }
    emit [format "%-24s %7d %9s %9s %11.1f %11.1f  %s" $name [dict size $pairs] \
        [worst_slack $setup_ends] [worst_slack $hold_ends] $low $high $verdict]
}

# Worst pair
emit ""
emit "The pair of each direction whose skew is largest either way:"
emit ""
emit [format "%-24s %9s  %s" direction skew_ps "launch capture"]
dict for {name worst} $worst_pairs {
    lassign $worst pair skew
    emit [format "%-24s %9.1f  %s" $name $skew $pair]
}

# ------------------------------------------------------------------------------
# Bounded crossings of clk_ring
# ------------------------------------------------------------------------------

# One row for each set_max_delay of the crossing constraints, with the same
# start and end objects. The end of a row is a list of groups, and every
# group must take a bounded path of its own.
set bounds {
    request          {clk_ring to clk_core}
        {get_cells {u_ring_node.request$*}}
        {{get_pins u_cfg.u_request_sync.first_stage*/D}}
    access_hold      {clk_ring to clk_core}
        {get_cells u_ring_node.access_hold*}
        {{get_clocks clk_core}}
    acknowledge      {clk_core to clk_ring}
        {get_cells {u_cfg.acknowledge$*}}
        {{get_pins u_ring_node.u_acknowledge_sync.first_stage*/D}}
    read_hold        {clk_core to clk_ring}
        {get_cells u_cfg.read_hold*}
        {{get_clocks clk_ring}}
    rst_core_n       {input to core, half, ring}
        {get_ports rst_core_n}
        {{get_cells u_clkrst.u_core_reset_sync.*_stage*}
         {get_cells u_clkrst.u_host_port_reset_sync.*_stage*}
         {get_cells u_clkrst.u_fetch_port_reset_sync.*_stage*}
         {get_cells u_ring_node.u_core_state_sync.*_stage*}}
    rst_ring_n       {input to clk_ring}
        {get_ports rst_ring_n}
        {{get_cells u_clkrst.u_ring_reset_sync.*_stage*}}
}

# Ring directions in the RTL
set ring_directions {{clk_ring to clk_core} {clk_core to clk_ring}}

emit ""
emit "3. Bounded crossings of clk_ring"
emit ""
emit "Each row is one set_max_delay -ignore_clock_latency of the crossing"
emit "constraints. Delay is the worst data arrival from the launching clock pin"
emit "or port, slack the margin left under the bound after setup or recovery."
emit ""
emit [format "%-18s %-28s %9s %9s %9s %9s" bound direction endpoints delay_ps bound_ps slack_ps]
set found_directions {}
foreach {name direction from groups} $bounds {
    set start [eval $from]
    set to {}
    set missing {}
    foreach group $groups {
        set objects [eval $group]
        if {[llength $objects] == 0} {
            lappend missing [lindex $group end]
            continue
        }
        lappend to {*}$objects
        set group_ends [find_timing_paths -path_delay max -from $start -to $objects \
            -group_path_count $path_limit -endpoint_path_count 1]
        if {[lsearch [lmap end $group_ends {$end is_path_delay}] 1] < 0} {
            lappend missing [lindex $group end]
        }
    }
    set objects [list -from $start -to $to]
    set ends [find_timing_paths -path_delay max {*}$objects \
        -group_path_count $path_limit -endpoint_path_count 1]
    set bounded [llength [lsearch -all [lmap end $ends {$end is_path_delay}] 1]]
    if {[llength $ends] == 0 || $bounded != [llength $ends]} {
        emit [format "%-18s %-28s %9d %9s %9s %9s" $name $direction $bounded - - -]
        fail "$name: [llength $ends] paths, $bounded under a set_max_delay"
        continue
    }
    if {[llength $missing]} {
        emit [format "%-18s %-28s %9d %9s %9s %9s" $name $direction $bounded - - -]
        fail "$name: no bounded path into [join $missing {, }]"
        continue
    }

    with_output_to_variable text [list report_checks -path_delay max {*}$objects -digits 2]
    if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\n} $text -> bound]
        || ![regexp {\n\s*([-0-9.]+)\s+data arrival time\n} $text -> delay]
        || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        emit [format "%-18s %-28s %9d %9s %9s %9s" $name $direction $bounded - - -]
        fail "$name: path report not understood"
        continue
    }
    emit [format "%-18s %-28s %9d %9.1f %9.1f %9.1f" $name $direction $bounded $delay $bound $slack]
    lappend found_directions $direction
}
foreach direction $ring_directions {
    if {$direction ni $found_directions} {
        fail "$direction: no bounded path found"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

emit ""
emit "Slacks are listed for chip integration and are judged by sign-off. The"
emit "verdict covers the clock targets, the crossing skew and the presence of"
emit "every direction and bound."
emit ""
foreach what $failures {
    emit "FAIL $what"
}
if {[llength $failures]} {
    emit "CROSSING REPORT FAIL at $corner, [llength $failures] failed"
    close $report
    exit 1
}
emit "CROSSING REPORT PASS at $corner"
close $report
exit 0
