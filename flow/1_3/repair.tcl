# ==============================================================================
# repair.tcl
# Hold repair of the grade's stages with the delay cells
# ==============================================================================

# The delay cells are freed for this repair alone. Repair may also turn an
# existing buffer into a delay cell, so those cells are listed with the new
# ones. No endpoint that meets the margin is padded, and no cell is sized
# down, since a downsized buffer fails the slew limit at SS, which this
# one-corner session at FF does not see.
proc hold_repair {margin list_file} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $::delay_cells

    set listed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            lappend listed $name
        } elseif {$master ne [dict get $masters $name] && $master in $::delay_cells} {
            lappend listed $name
        }
    }
    set channel [open $list_file w]
    foreach name $listed {
        puts $channel $name
    }
    close $channel
    return $listed
}
