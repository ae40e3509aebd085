# ==============================================================================
# stage.tcl
# A stage script of 1.2 or 1.3 in the sessions of 1.4
# ==============================================================================

# The stage scripts of 1.2 and 1.3 source their session or setup by name.
# The first such source loads the one of 1.4 instead, which adds the wide
# index macro's views; later ones, from inside it, load the named file. The
# hold repair of the grade is followed by that of 1.4 (flow/1_4/repair.tcl),
# and the global-route stage keeps the hold cells of the trees
# (flow/1_4/keep_hold.tcl).
rename source released_source

proc source {args} {
    set file [lindex $args end]
    if {$file in {flow/1_2/session.tcl flow/1_3/session.tcl} && ![info exists ::session_1_4]} {
        set ::session_1_4 1
        uplevel #0 [list released_source flow/1_4/session.tcl]
        if {$::env(STAGE_SCRIPT) eq "flow/1_3/route.tcl"} {
            uplevel #0 [list released_source flow/1_4/keep_hold.tcl]
        }
        return
    }
    if {$file eq "flow/setup.tcl" && ![info exists ::setup_1_4]} {
        set ::setup_1_4 1
        uplevel #0 [list released_source flow/setup.tcl]
        return [uplevel #0 [list released_source flow/1_4/setup.tcl]]
    }
    if {$file eq "flow/1_3/repair.tcl"} {
        uplevel #0 [list released_source flow/1_3/repair.tcl]
        return [uplevel #0 [list released_source flow/1_4/repair.tcl]]
    }
    uplevel 1 [list released_source {*}$args]
}

released_source $::env(STAGE_SCRIPT)
