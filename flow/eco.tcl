# ==============================================================================
# eco.tcl
# Timing repair of the routed block on extracted parasitics
# ==============================================================================

source flow/setup.tcl
read_stage 5_route 1

set block       [ord::get_db_block]
set hold_margin 20

# One set of extraction rules serves both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/5_route.spef
}

# Damage to the routed block or its constraints, from make eco_cases.
if {[info exists ::env(ECO_CASE)]} {
    source $::env(ECO_CASE)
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

proc endpoints_below {delay corner limit} {
    set pins {}
    dict for {pin slack} [endpoint_slacks $delay $corner -slack_max $limit -group_path_count 100000] {
        if {$slack < $limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# Endpoints below the margins
proc below_margin {hold_margin} {
    set hold [concat [endpoints_below min slow $hold_margin] [endpoints_below min fast $hold_margin]]
    list [llength [endpoints_below max slow 0]] [llength [lsort -unique $hold]]
}

# Worst slacks of both corners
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

# Record in the report and the log
proc write_record {lines args} {
    set text [join [concat $lines [list ""] $args] \n]
    set report [open $::layout_dir/6_eco.rpt a]
    puts $report $text
    close $report
    puts $text
}

# Cell places
proc cell_place {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

# Signal net pins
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

# ------------------------------------------------------------------------------
# Timing as routed
# ------------------------------------------------------------------------------

set slack_before [worst_slacks]
set below_before [below_margin $hold_margin]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set places_before [cell_places]
set pins_before   [net_pins]

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs

# ------------------------------------------------------------------------------
# ECO placement
# ------------------------------------------------------------------------------

# Every cell that repair left where it was is locked, so that only new,
# resized and moved cells are legalized.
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

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set places_after [cell_places]
set pins_after   [net_pins]

# Inserted, resized, moved and removed cells
set inserted {}
set resized  {}
set moved    {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend inserted $name
    } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
        lappend resized $name
    } elseif {$place ne [dict get $places_before $name]} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $places_before] {
    if {[dict exists $places_after $name]} continue
    set name
}]

# Nets whose pins changed or moved
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set rerouted $name 1
    }
}
foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Old wires of the changed nets
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Fill back
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route \
    -output_drc $layout_dir/6_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

# ------------------------------------------------------------------------------
# Record of the changes
# ------------------------------------------------------------------------------

set lines {}
lappend lines "" "ECO record" ""
foreach {label count} [list \
    "cells inserted"    [llength $inserted] \
    "cells resized"     [llength $resized] \
    "cells removed"     [llength $removed] \
    "cells moved"       [llength $moved] \
    "nets rerouted"     [dict size $rerouted] \
    "router violations" $violations] {
    lappend lines [format "%-40s %8s" $label $count]
}
if {[llength $inserted] + [llength $resized] + [llength $removed] + [llength $moved] == 0} {
    lappend lines "" "No cell changed."
}

# A short stops the extraction, so a route with violations ends the stage
# before it, with the markers in the router's report.
if {$violations > 0} {
    write_record $lines "ECO FAIL $violations router violations, listed in 6_eco_drc.rpt"
    exit 1
}

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/6_eco.spef
}

report_stage 6_eco
set slack_after [worst_slacks]
set below_after [below_margin $hold_margin]

# Endpoints and slack before and after
lappend lines "" [format "%-40s %8s %8s" "endpoints" before after]
lappend lines [format "%-40s %8d %8d" "setup below 0 ps, SS" \
    [lindex $below_before 0] [lindex $below_after 0]]
lappend lines [format "%-40s %8d %8d" "hold below $hold_margin ps, SS or FF" \
    [lindex $below_before 1] [lindex $below_after 1]]
lappend lines "" [format "%-40s %8s %8s" "worst slack, ps" before after]
foreach {corner tag} {slow SS fast FF} {
    foreach {delay kind} {max setup min hold} {
        lappend lines [format "%-40s %8.2f %8.2f" "$kind $tag" \
            [dict get $slack_before $corner $delay] [dict get $slack_after $corner $delay]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failures {}
foreach {corner tag} {slow SS fast FF} {
    foreach {delay kind} {max setup min hold} {
        set slack [dict get $slack_after $corner $delay]
        if {$slack < 0} {
            lappend failures "ECO FAIL $kind slack $slack ps at $tag"
        }
    }
}
if {[llength $failures]} {
    write_record $lines {*}$failures
    exit 1
}
write_record $lines "ECO PASS"

write_stage 6_eco
