# ==============================================================================
# check_layout.tcl
# Floorplan and scan targets on a placed DEF
# ==============================================================================

# Run by openroad with the DEF in LAYOUT_DEF. A damage script in CHECK_CASE,
# when given, is sourced after the DEF is read. Exits 1 on any failure.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

set dbu [$tech getDbUnitsPerMicron]
proc square_um {area} {
    expr {double($area) / $::dbu / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

set die     [$block getDieArea]
set width   [$die xMax]
set height  [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

set row_area 0
set rows_in_notch 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
    if {[overlaps $box $notch_x $notch_y $width $height]} {
        incr rows_in_notch
    }
}
verdict notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the MSI-X quarter"

set cells_in_notch {}
set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } elseif {![$master isFiller]} {
        incr cell_area $area
    }
    if {[overlaps $box $notch_x $notch_y $width $height]} {
        lappend cells_in_notch [$inst getName]
    }
}
verdict notch_cells [expr {[llength $cells_in_notch] == 0}] \
    "[llength $cells_in_notch] instances in the MSI-X quarter [lrange $cells_in_notch 0 2]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
        [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
        lappend missing $layer
    }
}
verdict notch_routing [expr {[llength $missing] == 0}] "layers without a blockage: $missing"

set grid_in_notch 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box $notch_x $notch_y $width $height]} {
                incr grid_in_notch
            }
        }
    }
}
verdict notch_grid [expr {$grid_in_notch == 0}] "$grid_in_notch grid shapes in the MSI-X quarter"

# ------------------------------------------------------------------------------
# Utilization on the L
# ------------------------------------------------------------------------------

# The rows cover the L less the macros and channels, so the L's own area is
# three quarters of the box, less the core margin.
set box_area    [expr {double($width) * $height}]
set l_area      [expr {$box_area * 0.75}]
set utilization [expr {double($cell_area + $macro_area) / $l_area}]
verdict utilization [expr {$utilization >= 0.50 && $utilization <= 0.70}] \
    [format "%.1f%% of the L (%.0f um2), cells and macros %.0f um2, limits 50%% to 70%%" \
        [expr {100 * $utilization}] [square_um $l_area] [square_um [expr {$cell_area + $macro_area}]]]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  $x \
        east  [expr {$::width - $x}] \
        south $y \
        north [expr {$::height - $y}]]
    set side west
    set best $x
    foreach {name distance} $distances {
        if {$distance < $best} {
            set side $name
            set best $distance
        }
    }
    return [list $side $x $y]
}

set expected_sides {
    host_*     west
    div_sync   west
    fch_*      south
    clk_core   south
    rst_core_n south
    test_mode  south
    scan_*     south
    hint_*     north
    ring_*     east
    clk_ring   east
    rst_ring_n east
}

set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    lassign [pin_side $bterm] side x y
    set want ""
    foreach {pattern edge} $expected_sides {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    set off_notch [expr {!($side eq "north" && $x > $notch_x) && !($side eq "east" && $y > $notch_y)}]
    set fetch_east [expr {![string match fch_* $name] || $x >= $notch_x}]
    if {$side ne $want || !$off_notch || !$fetch_east} {
        lappend misplaced "$name:$side"
    }
    dict set pin_y $name $y
}
verdict pin_sides [expr {[llength $misplaced] + [llength $unplaced] == 0}] \
    "[llength $misplaced] on a wrong edge [lrange $misplaced 0 3], [llength $unplaced] unplaced"

# Completion slots run south to north as 0 to 7, then 15 down to 8.
set slot_order {0 1 2 3 4 5 6 7 15 14 13 12 11 10 9 8}
set previous -1
set out_of_order {}
foreach slot $slot_order {
    set low  [dict get $pin_y "host_cpl_data\[[expr {32 * $slot}]\]"]
    set high [dict get $pin_y "host_cpl_data\[[expr {32 * $slot + 31}]\]"]
    if {[expr {min($low, $high)}] < $previous} {
        lappend out_of_order $slot
    }
    set previous [expr {max($low, $high)}]
}
verdict host_pin_order [expr {[llength $out_of_order] == 0}] "slots out of lane order: $out_of_order"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The side of a macro on which its signal pins stand, in placed orientation.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set side ""
        set best ""
        foreach {name distance} $distances {
            if {$best eq "" || $distance < $best} {
                set side $name
                set best $distance
            }
        }
        dict incr sums $side
    }
    set edge west
    dict for {side count} $sums {
        if {$count > [dict get $sums $edge]} {
            set edge $side
        }
    }
    return $edge
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [regsub {\.u_macro$} [$inst getName] ""] $inst
    }
}

proc box_of {name} {
    [dict get $::macros $name] getBBox
}

set problems {}
foreach {name edge} {
    u_last_lo    east
    u_last_hi    east
    u_fetched_lo west
    u_fetched_hi west
} {
    if {![dict exists $macros $name]} {
        lappend problems "$name missing"
        continue
    }
    if {[pin_edge [dict get $macros $name]] ne $edge} {
        lappend problems "$name pins [pin_edge [dict get $macros $name]]"
    }
}
if {[llength $problems] == 0} {
    if {[[box_of u_last_lo] xMax] > [[box_of u_fetched_lo] xMin] ||
        [[box_of u_last_hi] xMax] > [[box_of u_fetched_hi] xMin]} {
        lappend problems "the last-seen column is not west of the fetched column"
    }
    if {[[box_of u_last_lo] yMax] > [[box_of u_last_hi] yMin] ||
        [[box_of u_fetched_lo] yMax] > [[box_of u_fetched_hi] yMin]} {
        lappend problems "a low half is not south of its high half"
    }
    if {[[box_of u_ring_size] xMin] < [[box_of u_fetched_lo] xMax]} {
        lappend problems "u_ring_size is not east of u_fetched_lo"
    }
    foreach name {u_sched0 u_sched1} {
        set box [box_of $name]
        if {[$box xMin] < [[box_of u_fetched_hi] xMax] || [$box xMax] > $notch_x || [$box yMin] < $notch_y} {
            lappend problems "$name is not east of u_fetched_hi in the northwest quarter"
        }
    }
    if {[[box_of u_pend_act] yMin] < [[box_of u_last_lo] yMax] ||
        [[box_of u_pend_act] yMax] > [[box_of u_last_hi] yMin]} {
        lappend problems "u_pend_act is not between the tiers"
    }
    # The high lanes' read pins of u_ring_size stand in its north half.
    set size_box [box_of u_ring_size]
    lassign [[[dict get $macros u_ring_size] findITerm "rd_out\[127\]"] getAvgXY] found x y
    if {$y < ([$size_box yMin] + [$size_box yMax]) / 2} {
        lappend problems "u_ring_size has its high-lane read pins south"
    }
}
set names [dict keys $macros]
foreach first $names {
    set box [box_of $first]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > $width || [$box yMax] > $height} {
        lappend problems "$first outside the die"
    }
    if {[[dict get $macros $first] getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$first not fixed"
    }
    foreach second $names {
        if {$first < $second && [overlaps $box {*}[lmap value [list xMin yMin xMax yMax] {
                [box_of $second] $value }]]} {
            lappend problems "$first overlaps $second"
        }
    }
}
verdict macros [expr {[dict size $macros] == 8 && [llength $problems] == 0}] \
    "[dict size $macros] macros [join $problems {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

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
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# The scan loads of a net, through buffers and pairs of inverters.
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $loads
}

# The net at the root of a buffer tree, and the inversions on the way.
proc tree_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list $net $inversions]
}

proc from_scan_enable {net} {
    lassign [tree_root $net] root inversions
    expr {[lsearch -exact [lmap bterm [$root getBTerms] { $bterm getName }] scan_en] >= 0 && $inversions % 2 == 0}
}

# A scan output may pass buffers, inverters and an AND2 whose other input is
# scan_en, which holds the port low in functional mode.
proc reaches_port {net port {depth 0}} {
    if {$depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set passes [regexp {^(BUF|INV)} $master]
        if {[string match AND2* $master]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            set other_net [[$inst findITerm $other] getNet]
            set passes [expr {$other_net ne "NULL" && [from_scan_enable $other_net]}]
        }
        if {$passes} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
                    [reaches_port [$out getNet] $port [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set branch_of {
    u_clkrst.u_core_gate.u_cell    core
    u_clkrst.u_half_gate.u_cell    half
    u_clkrst.u_quarter_gate.u_cell quarter
    clk_ring                       ring
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

set problems {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        lappend problems "no scan_in\[$chain\]"
        continue
    }
    set loads [scan_loads $net]
    set length 0
    set branches {}
    set last ""
    while {[llength $loads] == 1} {
        set flop [lindex $loads 0]
        if {[dict get $scan_flops [$flop getName]]} {
            lappend problems "chain $chain loops at [$flop getName]"
            break
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set source [clock_source $flop]
        dict set branches [expr {[dict exists $branch_of $source] ? [dict get $branch_of $source] : $source}] 1
        set last $flop
        set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} {
        lappend problems "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {_sync\.first_stage} [$last getName]]} {
        lappend problems "chain $chain ends on [$last getName]"
    }
    set kinds [dict keys $branches]
    if {[llength $kinds] > 1} {
        lappend problems "chain $chain mixes $kinds"
    }
    if {($chain == 15) != ($kinds eq "ring")} {
        lappend problems "chain $chain holds $kinds"
    }
    lappend lengths $length
}
set left_out [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
if {$left_out} {
    lappend problems "$left_out scan flip-flops in no chain"
}

set enable_loads 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        lappend problems "[$inst getName] has no scan enable"
        continue
    }
    set root $net
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $root]
        if {$driver eq "NULL"} break
        set inst_driver [$driver getInst]
        if {[string match INV* [[$inst_driver getMaster] getName]]} {
            incr inversions
        }
        foreach iterm [$inst_driver getITerms] {
            if {[$iterm isInputSignal]} {
                set root [$iterm getNet]
            }
        }
    }
    if {[lsearch -exact [lmap bterm [$root getBTerms] { $bterm getName }] scan_en] < 0} {
        lappend problems "[$inst getName] takes SE from elsewhere than scan_en"
    } elseif {$inversions % 2} {
        lappend problems "[$inst getName] takes scan_en inverted"
    }
    incr enable_loads
}
set direct [llength [[$block findNet scan_en] getITerms]]
if {$enable_loads > 64 && $direct >= $enable_loads} {
    lappend problems "scan_en drives all $enable_loads flip-flops with no buffer tree"
}
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]] && ![regexp {reset_sync} [$inst getName]]} {
        lappend problems "[$inst getName] has an asynchronous reset outside the reset synchronizers"
    }
}
verdict scan_chains [expr {[llength $problems] == 0}] \
    "lengths $lengths [lrange $problems 0 3]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [level M7]} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > [level M7]} {
            lappend high [$net getName]
            break
        }
    }
}

# The flow's own setting must keep signals and clocks on M7 and below.
set settings [open flow/setup.tcl]
set text [read $settings]
close $settings
set top_ok [regexp -- {set_routing_layers -signal M\d-M7 -clock M\d-M7} $text]
verdict routing_layers [expr {[llength $high] == 0 && $top_ok}] \
    "[llength $high] pins or wires above M7, flow setting [expr {$top_ok ? {M7} : {missing or above M7}}]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "LAYOUT CHECK FAIL: $failures failed"
    exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
