# ==============================================================================
# post_route_check.tcl
# Slack of a routed stage in one corner and mode
# ==============================================================================

source flow/1_2/session.tcl

set stage     $::env(POST_ROUTE_STAGE)
set sdc       $::env(POST_ROUTE_SDC)
set threshold $::env(HOLD_THRESHOLD)
set report    $::env(POST_ROUTE_REPORT)

if {![string is double -strict $threshold]} {
    error "HOLD_THRESHOLD is not a number of ps: $threshold"
}

read_stage $stage 1 $sdc $layout_dir/$stage.spef

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

set worst {}
foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        error "no $delay paths reported"
    }
    dict set worst $delay [tcl::mathfunc::min {*}$slacks]
}

set below {}
foreach path [find_timing_paths -path_delay min -slack_max $threshold \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $threshold} {
        lappend below [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
set below [lsort -real -index 1 $below]

# ------------------------------------------------------------------------------
# Report and verdict
# ------------------------------------------------------------------------------

set lines [list "$stage, $corner, [file tail $sdc], $stage.spef" ""]
lappend lines [format "%-36s %10.2f" "worst setup slack, ps" [dict get $worst max]]
lappend lines [format "%-36s %10.2f" "worst hold slack, ps" [dict get $worst min]]
lappend lines [format "%-36s %10d" "hold endpoints below $threshold ps" [llength $below]]
foreach entry $below {
    lappend lines [format "  %-50s %8.2f" {*}$entry]
}
lappend lines ""

set failures {}
foreach {delay kind} {max setup min hold} {
    if {[dict get $worst $delay] < 0} {
        lappend failures "POST-ROUTE FAIL $kind slack [format %.2f [dict get $worst $delay]] ps at $corner, [file tail $sdc]"
    }
}
if {[llength $below]} {
    lappend failures "POST-ROUTE FAIL [llength $below] hold endpoints below $threshold ps at $corner, [file tail $sdc]"
}
if {![llength $failures]} {
    lappend failures "POST-ROUTE PASS $corner, [file tail $sdc]"
}

set channel [open $report w]
puts $channel [join [concat $lines $failures] \n]
close $channel
puts [join [concat $lines $failures] \n]

if {[string match "*FAIL*" [lindex $failures 0]]} {
    exit 1
}
