# ==============================================================================
# change.tcl
# Change 1.1 patched into the routed database of release 1.0
# ==============================================================================

source flow/setup.tcl
read_stage 6_eco 1

set block       [ord::get_db_block]
set change_dir  $::env(CHANGE_DIR)
set report_file $change_dir/7_change.rpt
set hold_margin 20
set prefix      change

file delete -force $report_file

foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/6_eco.spef
}

# Damage to the released block or its constraints, from make change_cases.
if {[info exists ::env(CHANGE_CASE)]} {
    source $::env(CHANGE_CASE)
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Endpoint slacks of one corner
proc endpoint_slacks {delay corner args} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -corner $corner -format end -no_line_splits {*}$args
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text \n] {
        if {![regexp {\((MET|VIOLATED)\)$} $line]} continue
        if {![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            error "unparsed timing report line: $line"
        }
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

# Endpoints below 0 ps of setup and below the hold margin, at either corner
proc endpoints_below {hold_margin} {
    set below {setup {} hold {}}
    foreach corner {slow fast} {
        foreach {delay kind limit} [list max setup 0 min hold $hold_margin] {
            set slacks [endpoint_slacks $delay $corner -slack_max $limit -group_path_count 100000]
            dict for {pin slack} $slacks {
                if {$slack < $limit && $pin ni [dict get $below $kind]} {
                    dict lappend below $kind $pin
                }
            }
        }
    }
    return $below
}

proc worst_slacks {} {
    set worst {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set slacks [dict values [endpoint_slacks $delay $corner]]
            if {![llength $slacks]} {
                error "no $delay paths reported at the $corner corner"
            }
            dict set worst $corner $delay [tcl::mathfunc::min {*}$slacks]
        }
    }
    return $worst
}

proc write_record {lines args} {
    set text [join [concat $lines [list ""] $args] \n]
    set report [open $::report_file a]
    puts $report $text
    close $report
    puts $text
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc registers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            lappend names [$inst getName]
        }
    }
    lsort $names
}

# Setup and hold slack at the data pins of the changed registers
proc data_pin_slacks {names} {
    set slacks {}
    foreach name $names {
        set pin [get_pins $name/D]
        foreach corner {slow fast} {
            foreach delay {max min} {
                set slack [dict values [endpoint_slacks $delay $corner -to $pin]]
                if {[llength $slack] != 1} {
                    error "no $delay path to $name/D at the $corner corner"
                }
                dict set slacks $name $corner $delay [lindex $slack 0]
            }
        }
    }
    return $slacks
}

proc cell_place {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Fill comes and goes with every fill step, so it is left out.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Added, removed, resized and moved cells against a record of places
proc change_counts {places_before} {
    set places [cell_places]
    set added   0
    set resized 0
    set moved   0
    dict for {name place} $places {
        if {![dict exists $places_before $name]} {
            incr added
        } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
            incr resized
        } elseif {$place ne [dict get $places_before $name]} {
            incr moved
        }
    }
    set removed 0
    foreach name [dict keys $places_before] {
        if {![dict exists $places $name]} {
            incr removed
        }
    }
    list $added $removed $resized $moved
}

# Combinational cells between a register's data pin and the register
# outputs, macro outputs and ports that feed it
proc data_cone {register} {
    set stack [list [[$register findITerm D] getNet]]
    set seen  {}
    set cells {}
    while {[llength $stack]} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    dict keys $cells
}

# The net that the released cone read a leaf's signal from: the leaf net or
# one behind buffers of that cone. Repair split some leaf nets with buffers,
# and a new cone that loads the leaf pin itself would slow every other path
# from it (59 ps on a shift path from the core reset synchronizer).
proc cone_copy {net cone} {
    set found $net
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack 0]
        set stack   [lrange $stack 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![dict exists $cone [$inst getName]]} continue
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend stack [[$inst findITerm Y] getNet]
            } else {
                set found $current
            }
        }
    }
    return $found
}

# Only plain logic may be swept. Registers, macros, taps, fill and the cells
# of a clock net stay, even with their outputs unread.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Legalize the new and resized cells with every other cell locked
proc place_changes {places_before} {
    set block [ord::get_db_block]
    set held {}
    dict for {name place} $places_before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [cell_place $inst] ne $place} continue
        dict set held $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $held {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Nets whose pins changed or whose cells moved or changed size
proc changed_nets {places_before pins_before} {
    set block  [ord::get_db_block]
    set places [cell_places]
    set nets   {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    dict for {name place} $places {
        if {![dict exists $places_before $name] || [dict get $places_before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict keys $nets
}

# Old wires off the changed nets, global route, fill and detailed route.
# Returns the router's violation count.
proc route_changes {nets report} {
    set block [ord::get_db_block]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    # A router that stops, as on a pin without access (DRT-1231), leaves
    # no count, and the stage ends on it.
    if {[catch {
        detailed_route \
            -output_drc $report \
            -bottom_routing_layer M2 \
            -top_routing_layer M7 \
            -verbose 1
    } message]} {
        write_record $::lines "CHANGE FAIL: the router stopped: $message"
        exit 1
    }
    drt::detailed_route_num_drvs
}

# One set of extraction rules serves both corners.
proc extract_both {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Timing as released
# ------------------------------------------------------------------------------

set lines {}
set slack_before [worst_slacks]
set below_before [endpoints_below $hold_margin]
set registers_before [registers]

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

source $::env(CHANGE_CONES)
set data_before [data_pin_slacks $cone_registers]

set old_cones {}
foreach name $cone_registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "changed register $name is not in the released database"
    }
    dict set old_cones $name [data_cone $register]
}
set released_cells {}
foreach cells [dict values $old_cones] {
    foreach cell $cells {
        dict set released_cells $cell 1
    }
}

remove_fillers
global_route -start_incremental

set places_before [cell_places]
set pins_before   [net_pins]

# Leaves are joined by instance and pin. The scan swap kept every register's
# name and its QN output, so a leaf of the new netlist reads the same pin here.
set net_map {}
set buffered_leaves 0
dict for {net leaf} $cone_leaves {
    lassign $leaf kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port $owner of the cones is not in the released database"
        }
        # Inputs meet logic only through their port buffer, so a buffered
        # port is joined behind it.
        set port_net [$bterm getNet]
        set loads [lmap iterm [$port_net getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $loads] == 1 && [regexp {^BUF} [[lindex $loads 0] getMaster] getName]]} {
            set port_net [[[lindex $loads 0] findITerm Y] getNet]
        }
        dict set net_map $net $port_net
        continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        error "$kind $owner of the cones is not in the released database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$kind $owner has no pin $pin in the released database"
    }
    if {[$iterm getNet] eq "NULL"} {
        set open_net [odb::dbNet_create $block $prefix$net]
        $iterm connect $open_net
    }
    dict set net_map $net [cone_copy [$iterm getNet] $released_cells]
    if {[dict get $net_map $net] ne [$iterm getNet]} {
        incr buffered_leaves
    }
}

# New cells and nets
set db    [ord::get_db]
set added {}
dict for {name cell} $cone_cells {
    set master [$db findMaster [dict get $cell master]]
    set inst   [odb::dbInst_create $block $master $prefix$name]
    dict for {pin net} [dict get $cell pins] {
        if {![dict exists $net_map $net]} {
            dict set net_map $net [odb::dbNet_create $block $prefix$net]
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
    lappend added $inst
}

# Data pins onto the new cones
set orphans {}
dict for {name root} $cone_roots {
    set iterm [[$block findInst $name] findITerm D]
    lappend orphans [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_map $root]
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A net that nothing reads is removed with its driver, and the driver's
# inputs are looked at in turn.
set removed {}
set kept    {}
set stack   $orphans
while {[llength $stack]} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[net_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set read_nets {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} continue
        if {[$iterm isOutputSignal] && [net_loads $other] > 0} {
            set read_nets {}
            lappend kept [$inst getName]
            break
        }
        if {[$iterm isInputSignal] && [$other getSigType] ni {POWER GROUND}} {
            lappend read_nets $other
        }
    }
    if {[$inst getName] in $kept} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend stack {*}$read_nets
}
if {[llength $kept]} {
    puts "unread cells kept: [join [lsort -unique $kept]]"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, and the
# passes bring cells between new cells into line.
foreach pass {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$pass == 1 && $neighbour in $added} continue
                if {[$neighbour getPlacementStatus] eq "NONE"} continue
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

place_changes $places_before

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set rerouted   [changed_nets $places_before $pins_before]
set violations [route_changes $rerouted $change_dir/7_change_drc.rpt]

# ------------------------------------------------------------------------------
# Record of the changes
# ------------------------------------------------------------------------------

lappend lines "" "Change record" ""
foreach name $cone_registers {
    lappend lines [format "%-40s %s" "register" $name]
    lappend lines [format "%-40s %8d" "cells in the released cone" [llength [dict get $old_cones $name]]]
}
lappend lines [format "%-40s %8d" "cells in the new cones" [dict size $cone_cells]]
lappend lines [format "%-40s %8d" "leaves of the new cones" [dict size $cone_leaves]]
lappend lines [format "%-40s %8d" "leaves joined behind a buffer" $buffered_leaves]
lappend lines [format "%-40s %8d" "dead gates removed" [llength $removed]]

lassign [change_counts $places_before] added_count removed_count resized_count moved_count
foreach {label count} [list \
    "cells added"       [llength $added] \
    "cells removed"     [llength $removed] \
    "cells resized"     $resized_count \
    "cells moved"       $moved_count \
    "nets rerouted"     [llength $rerouted] \
    "router violations" $violations] {
    lappend lines [format "%-40s %8s" $label $count]
}
lappend lines "" "Removed: [join $removed]"

# A short stops the extraction, so a route with violations ends the stage
# before it, with the markers in the router's report.
if {$violations > 0} {
    write_record $lines "CHANGE FAIL: $violations router violations, listed in 7_change_drc.rpt"
    exit 1
}

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

extract_both $change_dir/7_change.spef
set slack_after [worst_slacks]
set below_after [endpoints_below $hold_margin]

# ------------------------------------------------------------------------------
# Repair where needed
# ------------------------------------------------------------------------------

# The released block has no endpoint below 0 ps of setup or the hold margin.
# Repair works on the whole block, so each kind runs only when the change
# leaves such an endpoint, and then once. Hold repair also pads endpoints
# that meet the margin narrowly (several hundred buffers here), which is why
# it never runs without a hold miss.
set repaired {}
foreach kind {setup hold} {
    if {[llength [dict get $below_after $kind]]} {
        lappend repaired $kind
        lappend lines "" "Endpoints below the $kind margin after the swap: [join [dict get $below_after $kind]]"
    }
}
if {[llength $repaired]} {
    remove_fillers
    global_route -start_incremental
    set places_repair [cell_places]
    set pins_repair   [net_pins]

    if {"setup" in $repaired} {
        repair_timing -setup -skip_pin_swap
    }
    if {"hold" in $repaired} {
        repair_timing -hold -hold_margin $hold_margin
    }
    place_changes $places_repair

    set repair_nets [changed_nets $places_repair $pins_repair]
    set violations  [route_changes $repair_nets $change_dir/7_change_drc.rpt]
    lappend lines [format "%-40s %8s" "nets rerouted by repair" [llength $repair_nets]]
    lappend lines [format "%-40s %8s" "router violations after repair" $violations]
    if {$violations > 0} {
        write_record $lines "CHANGE FAIL: $violations router violations after repair, listed in 7_change_drc.rpt"
        exit 1
    }
    extract_both $change_dir/7_change.spef
    set slack_after [worst_slacks]
    set below_after [endpoints_below $hold_margin]
}

# The stage report goes beside the record.
set layout_dir $change_dir
report_stage 7_change_timing

# ------------------------------------------------------------------------------
# Slack before and after
# ------------------------------------------------------------------------------

lassign [change_counts $places_before] added_count removed_count resized_count moved_count
lappend lines "" [format "%-40s %8s" "repair run" [expr {[llength $repaired] ? [join $repaired ", "] : "none"}]]
lappend lines [format "%-40s %8d" "cells added in all" $added_count]
lappend lines [format "%-40s %8d" "cells removed in all" $removed_count]
lappend lines [format "%-40s %8d" "cells resized in all" $resized_count]
lappend lines [format "%-40s %8d" "cells moved in all" $moved_count]

lappend lines "" [format "%-40s %8s %8s" "endpoints" before after]
lappend lines [format "%-40s %8d %8d" "setup below 0 ps, SS or FF" \
    [llength [dict get $below_before setup]] [llength [dict get $below_after setup]]]
lappend lines [format "%-40s %8d %8d" "hold below $hold_margin ps, SS or FF" \
    [llength [dict get $below_before hold]] [llength [dict get $below_after hold]]]
lappend lines "" [format "%-40s %8s %8s" "worst slack, ps" before after]
foreach {corner tag} {slow SS fast FF} {
    foreach {delay kind} {max setup min hold} {
        lappend lines [format "%-40s %8.2f %8.2f" "$kind $tag" \
            [dict get $slack_before $corner $delay] [dict get $slack_after $corner $delay]]
    }
}
set data_after [data_pin_slacks $cone_registers]
foreach name $cone_registers {
    lappend lines "" "Data pin of $name"
    lappend lines [format "%-40s %8s %8s" "slack, ps" before after]
    foreach {corner tag} {slow SS fast FF} {
        foreach {delay kind} {max setup min hold} {
            lappend lines [format "%-40s %8.2f %8.2f" "$kind $tag" \
                [dict get $data_before $name $corner $delay] \
                [dict get $data_after $name $corner $delay]]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failures {}
if {[registers] ne $registers_before} {
    lappend failures "CHANGE FAIL: the registers differ from the release, so the scan chains no longer hold them all"
}
foreach {corner tag} {slow SS fast FF} {
    foreach {delay kind} {max setup min hold} {
        set slack [dict get $slack_after $corner $delay]
        if {$slack < 0} {
            lappend failures "CHANGE FAIL: $kind slack $slack ps at $tag"
        }
    }
}
if {[llength $failures]} {
    write_record $lines {*}$failures
    exit 1
}
write_record $lines "CHANGE PASS"

write_db      $change_dir/7_change.odb
write_def     $change_dir/7_change.def
write_verilog $change_dir/7_change.v
