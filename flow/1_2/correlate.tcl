# ==============================================================================
# correlate.tcl
# Every endpoint's worst setup and hold slack of a routed database, for the
# comparison with sign-off (scripts/correlation.py)
# ==============================================================================

# Environment:
#   LAYOUT_DB  routed database
#   SDC        constraints/func.sdc, shift.sdc or flow.sdc, read with the
#              clock trees built
#   SETUP      flow: the two-corner session of the released flow (flow/setup.tcl,
#              as the 1.0 and 1.1 stages load it); 1_2: flow/1_2/session.tcl
#   CORNER     SS, TT or FF (TT only with SETUP=1_2)
#   SPEF       parasitics, or ESTIMATE=placement or global_routing instead, for
#              the estimate of that stage in this scratch session; with
#              EXTRACT=1 (SETUP=1_2) the SPEF is written by the session's
#              extract_signoff first
#   OUT        TSV written, one row per endpoint and path group:
#              slack  max|min  role  is_port  slack_ns  endpoint  startpoint
#   UNDO       (SETUP=1_2) fixes of the session taken back, to measure each
#              cause alone: joint_inputs, port_delays
#   LIBERTY_SEQ_DIR (SETUP=1_2) folder of the SEQ libraries, as session.tcl
#   LAYOUT_DIR scratch folder (flow/setup.tcl wants one); the folder of OUT by
#              default
#
# The rows are those of sign-off's sta.tsv, so that the two compare line by
# line. Any slack that is not a number, a side without paths, or a worst slack
# that differs from the timer's own report stops the run.

foreach name {LAYOUT_DB SDC SETUP CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "correlate: $name is not set"
    }
}
if {![info exists ::env(LAYOUT_DIR)]} {
    set ::env(LAYOUT_DIR) [file dirname $::env(OUT)]
}
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$estimate eq "" && (![info exists ::env(SPEF)] || $::env(SPEF) eq "")} {
    error "correlate: name a SPEF, or ESTIMATE=placement or global_routing"
}
if {$estimate ni {"" placement global_routing}} {
    error "correlate: ESTIMATE is placement or global_routing, not $estimate"
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# UNDO (SETUP=1_2) takes fixes of the session back, to measure each cause
# alone: joint_inputs (the tool's default, inputs on one signal switching
# together), port_delays (the tool's own reading of reference pins).
proc undo_fixes {} {
    set undo [expr {[info exists ::env(UNDO)] ? $::env(UNDO) : ""}]
    foreach fix $undo {
        switch $fix {
            joint_inputs {
                time_inputs_apart 0
            }
            port_delays {
                foreach kind {set_input_delay set_output_delay} {
                    interp alias {} ::$kind {}
                    rename ::real_$kind ::$kind
                }
                proc ::refresh_port_delays {} {}
            }
            default {
                error "correlate: UNDO names joint_inputs or port_delays, not $fix"
            }
        }
        puts "correlate: undone $fix"
    }
}

switch $::env(SETUP) {
    flow {
        # As flow/change.tcl and flow/eco.tcl: both corners, the SDC read
        # first, then the one SPEF for each corner.
        if {$::env(CORNER) ni {SS FF}} {
            error "correlate: the released flow has SS and FF, not $::env(CORNER)"
        }
        set scene [dict get {SS slow FF fast} $::env(CORNER)]
        source flow/setup.tcl
        set ::clock_tree_built 1
        read_db $::env(LAYOUT_DB)
        read_sdc $::env(SDC)
        load_wire_models
        if {$estimate eq ""} {
            foreach corner {slow fast} {
                read_spef -corner $corner $::env(SPEF)
            }
        }
        set corner_args [list -corner $scene]
    }
    1_2 {
        # Parasitics before the constraints, as sign-off reads them; an
        # estimate after them, with the port delays set again on it.
        source flow/1_2/session.tcl
        undo_fixes
        if {$estimate ne ""} {
            read_design $::env(LAYOUT_DB) 1 $::env(SDC)
        } elseif {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
            read_design $::env(LAYOUT_DB) 1 $::env(SDC)
            extract_signoff $::env(SPEF)
        } else {
            read_design $::env(LAYOUT_DB) 1 $::env(SDC) $::env(SPEF)
        }
        set corner_args {}
    }
    default {
        error "correlate: SETUP is flow or 1_2, not $::env(SETUP)"
    }
}

# Estimates as the stages make them, on the routed database in this session
# only: the clock wires as the clock-tree stage models them, and the global
# route with the route stage's layer adjustment.
set refresh [expr {$::env(SETUP) eq "1_2" ? "refresh_port_delays" : "list"}]
switch $estimate {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        $refresh
    }
    global_routing {
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route
        estimate_parasitics -global_routing
        $refresh
    }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

proc ns {seconds} {
    if {![string is double -strict $seconds] || abs($seconds) > 1e-6} {
        error "correlate: unparsed slack '$seconds'"
    }
    format %.6f [expr {$seconds * 1e9}]
}

proc clean {text} {
    string map {\t { } \n { }} $text
}

# The timer's own worst slack of one side at the corner, in ns, parsed from
# its report of the worst path of each group.
proc reported_worst {side corner_args} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format end -group_path_count 1 -digits 4 \
        -no_line_splits {*}$corner_args
    set text [sta::redirect_string_end]
    set worst ""
    foreach line [split $text \n] {
        if {![regexp {\((MET|VIOLATED)\)$} $line]} continue
        if {![regexp {^\S+ .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            error "correlate: unparsed line '$line'"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "correlate: the timer reports no $side path"
    }
    # The report is in the library's unit, ps.
    expr {$worst / 1000.0}
}

set channel [open $::env(OUT).new w]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 {*}$corner_args]
    if {![llength $ends]} {
        error "correlate: no $side paths"
    }
    set worst ""
    foreach end $ends {
        set slack [ns [$end slack]]
        set pin   [get_full_name [$end pin]]
        set start [get_full_name [get_property $end startpoint]]
        if {$pin eq "" || $start eq ""} {
            error "correlate: a $side path without its pins"
        }
        puts $channel [join [list slack $side [$end check_role] \
            [expr {[[$end pin] is_top_level_port] ? 1 : 0}] $slack [clean $pin] [clean $start]] \t]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set reported [reported_worst $side $corner_args]
    if {abs($worst - $reported) > 1e-6} {
        error "correlate: worst $side slack $worst ns of the paths, $reported ns reported"
    }
    puts $channel [join [list worst $side $worst] \t]
    puts "correlate: $side [llength $ends] paths, worst [format %.2f [expr {$worst * 1000}]] ps"
}
close $channel
file rename -force $::env(OUT).new $::env(OUT)
