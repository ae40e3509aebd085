# ==============================================================================
# post_route.tcl
# Hold fixes of the routed block, endpoint by endpoint
# ==============================================================================

source flow/1_2/session.tcl

set input     $::env(POST_ROUTE_INPUT)
set output    $::env(POST_ROUTE_OUTPUT)
set sdc       $::env(POST_ROUTE_SDC)
set threshold $::env(HOLD_THRESHOLD)
set report    $layout_dir/$output.rpt

if {![string is double -strict $threshold]} {
    error "HOLD_THRESHOLD is not a number of ps: $threshold"
}

read_stage $input 1 $sdc $layout_dir/$input.spef
set block [ord::get_db_block]

# Damage to the routed block or its constraints, from make post_route_cases
if {[info exists ::env(POST_ROUTE_CASE)]} {
    source $::env(POST_ROUTE_CASE)
}

# ------------------------------------------------------------------------------
# Candidate cells
# ------------------------------------------------------------------------------

# Smallest area first. At equal area the delay cell comes before the buffer
# and R before L and SL, because the lower threshold leaks more.
set micron     [$block getDbUnitsPerMicron]
set candidates {}
foreach cell {HB1xp67 HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4} {
    foreach vt {R L SL} {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "no cell ${cell}_ASAP7_75t_$vt in the libraries"
        }
        lappend candidates [list [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
    }
}
set candidates [lsort -real -index 1 $candidates]
set candidate_names [lmap candidate $candidates { lindex $candidate 0 }]
set cell_area [dict create {*}[concat {*}$candidates]]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Worst hold slack of one endpoint pin, in ps
proc pin_hold_slack {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq ""} {
        error "no hold path to [get_full_name $pin]"
    }
    get_property $path slack
}

# Hold endpoints below a limit, as pin and slack pairs, worst first
proc endpoints_below {limit} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $limit} {
            lappend found [list [get_property $path endpoint] $slack]
        }
    }
    lsort -real -index 1 $found
}

proc worst_slack {delay} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        error "no $delay paths reported"
    }
    tcl::mathfunc::min {*}$slacks
}

proc driver_instance {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "net [get_full_name $net] has [llength $driver] drivers"
    }
    $::block findInst [get_full_name [get_cells -of_objects $driver]]
}

# The smallest candidate from a given one on that lifts the pin to the
# threshold, timed with the cell in place. If none does, the one that came
# closest is left in place and the result is empty.
proc fit_cell {inst pin first} {
    set start [lsearch -exact $::candidate_names $first]
    set best  {}
    foreach cell [lrange $::candidate_names $start end] {
        replace_cell [$inst getName] $cell
        set slack [pin_hold_slack $pin]
        if {$slack >= $::threshold} {
            return $cell
        }
        if {![llength $best] || $slack > [lindex $best 1]} {
            set best [list $cell $slack]
        }
    }
    replace_cell [$inst getName] [lindex $best 0]
    return ""
}

proc write_record {lines args} {
    set text [join [concat $lines [list ""] $args] \n]
    set channel [open $::report a]
    puts $channel $text
    close $channel
    puts $text
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# ECO placement and route of the new and changed cells. Every other cell is
# locked while the changed ones are legalized. Cell insertion can shift a
# neighbour by a site before the lock, so the nets of every cell that moved
# are rerouted too. Returns the rerouted nets, the moved cells and the
# router's violation count.
proc place_and_route {changed places pass} {
    set free {}
    foreach name $changed {
        dict set free $name 1
    }
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $held {
        [$::block findInst $name] setPlacementStatus $status
    }

    set moved {}
    dict for {name place} $places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [dict exists $free $name]} continue
        if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }

    set nets {}
    foreach name [concat $changed $moved] {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] 1
        }
    }
    foreach name [dict keys $nets] {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    detailed_route \
        -output_drc $::layout_dir/${::output}_drc_$pass.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -verbose 1
    list [dict keys $nets] $moved [drt::detailed_route_num_drvs]
}

proc extract {} {
    extract_signoff $::layout_dir/$::output.spef
}

# ------------------------------------------------------------------------------
# Timing as routed
# ------------------------------------------------------------------------------

file delete $report
set setup_before [worst_slack max]
set hold_before  [worst_slack min]
set listed       [endpoints_below $threshold]

set lines {}
lappend lines "Post-route hold record" "" \
    "session       $corner, [file tail $sdc], [file tail $input].spef" \
    "threshold     $threshold ps" \
    "endpoints     [llength $listed] below the threshold" ""

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------

# A cell that falls short after extraction is stepped up in the next pass,
# and an endpoint that a change elsewhere pushed below gets a cell then.
set passes    3
set hold_cell [dict create]
set slack_in  [dict create]
set rerouted  [dict create]
set failures  {}
set count_in  [llength $listed]

for {set pass 1} {$pass <= $passes && [llength $listed]} {incr pass} {
    remove_fillers
    global_route -start_incremental
    set places [cell_places]
    unset_dont_use $delay_cells
    set changed {}
    foreach entry $listed {
        lassign $entry pin slack
        set name [get_full_name $pin]
        if {[dict exists $hold_cell $name]} {
            set inst  [$block findInst [dict get $hold_cell $name]]
            set from  [lindex $candidate_names [expr {[lsearch -exact $candidate_names [[$inst getMaster] getName]] + 1}]]
            if {$from eq ""} {
                lappend failures "POST-ROUTE FAIL $name at [format %.2f $slack] ps after every candidate"
                continue
            }
        } else {
            if {[catch {
                insert_buffer -load_pins $pin -buffer_cell [lindex $candidate_names 0] \
                    -buffer_name post_route_hold -net_name post_route_hold_net
            } message]} {
                lappend failures "POST-ROUTE FAIL $name takes no cell: $message"
                continue
            }
            set inst [driver_instance $pin]
            set from [lindex $candidate_names 0]
            dict set hold_cell $name [$inst getName]
            dict set slack_in $name $slack
        }
        if {[fit_cell $inst $pin $from] eq ""} {
            lappend failures "POST-ROUTE FAIL $name at [format %.2f $slack] ps, [format %.2f [pin_hold_slack $pin]] ps\
                with [[$inst getMaster] getName], the best of the candidates"
        }
        lappend changed [$inst getName]
    }
    set_dont_use $delay_cells

    if {[llength $failures]} break

    lassign [place_and_route $changed $places $pass] nets moved violations
    foreach net $nets {
        dict set rerouted $net 1
    }
    lappend lines [format "pass %d: %3d cells placed, %d moved, %4d nets rerouted, %d router violations" \
        $pass [llength $changed] [llength $moved] [llength $nets] $violations]

    # A short stops the extraction, so the router's count ends the stage first.
    if {$violations > 0} {
        lappend failures "POST-ROUTE FAIL $violations router violations, listed in ${output}_drc_$pass.rpt"
        break
    }
    extract
    set listed [endpoints_below $threshold]
}

if {[llength $failures]} {
    write_record $lines {*}$failures
    exit 1
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

report_stage $output
set setup_after [worst_slack max]
set hold_after  [worst_slack min]

lappend lines "" [format "%-52s %8s %8s  %s" endpoint before after cell]
dict for {name slack} $slack_in {
    set inst [$block findInst [dict get $hold_cell $name]]
    set pin  [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] \
                  -filter "direction == input"]
    lappend lines [format "%-52s %8.2f %8.2f  %s" $name $slack [pin_hold_slack $pin] \
        [[$inst getMaster] getName]]
}

set inserted [dict values $hold_cell]
set by_type  [dict create]
foreach name $inserted {
    dict incr by_type [[[$block findInst $name] getMaster] getName]
}
set total_area 0.0
lappend lines "" [format "%-24s %6s %10s" "cell" count "area um2"]
foreach type [lsort [dict keys $by_type]] {
    set area [expr {[dict get $by_type $type] * [dict get $cell_area $type]}]
    set total_area [expr {$total_area + $area}]
    lappend lines [format "%-24s %6d %10.4f" $type [dict get $by_type $type] $area]
}
lappend lines [format "%-24s %6d %10.4f" total [llength $inserted] $total_area]

lappend lines "" [format "%-40s %8s %8s" "" before after]
lappend lines [format "%-40s %8d %8d" "endpoints below $threshold ps" \
    $count_in [llength $listed]]
lappend lines [format "%-40s %8.2f %8.2f" "worst setup slack, ps" $setup_before $setup_after]
lappend lines [format "%-40s %8.2f %8.2f" "worst hold slack, ps" $hold_before $hold_after]
lappend lines [format "%-40s %8s %8d" "nets rerouted" "" [dict size $rerouted]]

write_list $layout_dir/hold_cells_post_route.txt $inserted

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach {delay kind slack} [list max setup $setup_after min hold $hold_after] {
    if {$slack < 0} {
        lappend failures "POST-ROUTE FAIL $kind slack [format %.2f $slack] ps at $corner"
    }
}
foreach entry $listed {
    lassign $entry pin slack
    lappend failures "POST-ROUTE FAIL [get_full_name $pin] left at [format %.2f $slack] ps"
}
if {[llength $failures]} {
    write_record $lines {*}$failures
    exit 1
}
write_record $lines "POST-ROUTE PASS"

# Without a pass the routed wires and their parasitics are those of the input.
if {![file exists $layout_dir/$output.spef]} {
    file copy -force $layout_dir/$input.spef $layout_dir/$output.spef
}
write_stage $output
