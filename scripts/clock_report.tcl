# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of the four clocks
# ==============================================================================

# Run by the router, which times the core gate's rising edge where OpenSTA
# alone passes none through a gate enabled by a constant. One corner a
# session, with CORNER (SS or FF), LAYOUT_DB and LAYOUT_SPEF set. Exits 1 when
# a clock target is missed.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)

foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                             AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

set clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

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
        error "clock report: no rising clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

report_worst_slack -max

set sinks {}
set clock_of_inst {}
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet *.u_macro/clk]]
foreach pin $clock_pins {
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set head [clock_head [$inst findITerm [get_name [$pin port]]]]
    if {![dict exists $branch_of $head]} continue
    set clock [dict get $branch_of $head]
    dict set sinks $clock $name [latency $pin]
    dict set clock_of_inst $name $clock
}

# ------------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ------------------------------------------------------------------------------

set targets {clk_core 350 clk_half 420 clk_quarter 420 clk_ring 0}
set skew_target 80
set misses 0

puts "clock report at $corner"
puts [format "%-12s %6s %8s %8s %8s %8s  %s" clock sinks min_ps mean_ps max_ps skew_ps verdict]
foreach clock {clk_core clk_half clk_quarter clk_ring} {
    set values [dict values [dict get $sinks $clock]]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit [dict get $targets $clock]
    set ok [expr {($limit == 0 || $high <= $limit) && $high - $low <= $skew_target}]
    if {!$ok} {
        incr misses
    }
    puts [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $values] \
        $low $mean $high [expr {$high - $low}] [expr {$ok ? "PASS" : "FAIL"}]]
}

# ------------------------------------------------------------------------------
# Skew on crossing paths
# ------------------------------------------------------------------------------

# For the 16 worst paths into each endpoint between clk_core and a divided
# clock, the capture latency less the launch latency.
proc register_of {pin} {
    regsub {/[^/]+$} [get_full_name $pin] ""
}

puts ""
puts [format "%-26s %6s %8s %8s  %s" crossing paths min_ps max_ps verdict]
foreach {from to} {clk_core clk_half clk_half clk_core clk_core clk_quarter clk_quarter clk_core} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 16 \
        -to [get_clocks $to]]
    set skews {}
    foreach end $ends {
        set launch [register_of [[[$end path] start_path] pin]]
        set capture [register_of [$end pin]]
        if {![dict exists $clock_of_inst $launch] || [dict get $clock_of_inst $launch] ne $from} continue
        if {![dict exists $clock_of_inst $capture] || [dict get $clock_of_inst $capture] ne $to} continue
        lappend skews [expr {[dict get $sinks $to $capture] - [dict get $sinks $from $launch]}]
    }
    if {[llength $skews] == 0} {
        puts [format "%-26s %6d %8s %8s  %s" "$from to $to" 0 - - "none found"]
        continue
    }
    set low  [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set ok [expr {max(abs($low), abs($high)) <= $skew_target}]
    if {!$ok} {
        incr misses
    }
    puts [format "%-26s %6d %8.1f %8.1f  %s" "$from to $to" [llength $skews] $low $high \
        [expr {$ok ? "PASS" : "FAIL"}]]
}

if {$misses} {
    puts "CLOCK REPORT FAIL: $misses targets missed at $corner"
    exit 1
}
puts "CLOCK REPORT PASS at $corner"
exit 0
