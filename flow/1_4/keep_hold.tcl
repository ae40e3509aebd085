# ==============================================================================
# keep_hold.tcl
# Hold cells of the trees kept through global-route repair
# ==============================================================================

# Sourced with the session of 1.4 for the global-route stage. Its setup
# repair and power recovery removed 43 of the 177 hold cells that the stage
# behind the trees had put in (first 1.4 layout with spares), which the
# hold repair at global route then made up for with cells of its own. The
# cells of the tree stage's list are held while the stage repairs, and freed
# before it writes its database.
rename read_stage read_stage_free
rename write_stage write_stage_free

proc read_stage {args} {
    uplevel 1 [list read_stage_free {*}$args]
    set ::held_hold_cells {}
    set channel [open $::layout_dir/hold_cells_cts.txt]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "keep hold: $name of hold_cells_cts.txt is not in the database"
        }
        $inst setDoNotTouch 1
        lappend ::held_hold_cells $inst
    }
    close $channel
    puts "keep hold: [llength $::held_hold_cells] hold cells of the tree stage held"
}

proc write_stage {name} {
    foreach inst $::held_hold_cells {
        $inst setDoNotTouch 0
    }
    write_stage_free $name
}
