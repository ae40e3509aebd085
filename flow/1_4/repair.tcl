# ==============================================================================
# repair.tcl
# Port buffers kept out of the hold repair of 1.4
# ==============================================================================

# Sourced after the repair of the grade (flow/1_3/repair.tcl). Hold repair
# turned port buffers of host inputs into delay cells, which then drive the
# wire over u_last to the lanes and fail the slew limit at SS (trial of the
# first 1.4 floorplan). The buffers at the input ports are held for the
# repair, so that it pads at the loads instead.
rename hold_repair released_hold_repair

proc port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}

proc hold_repair {margin list_file} {
    set held [port_buffers]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set listed [released_hold_repair $margin $list_file]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    puts "hold repair: [llength $held] input port buffers held"
    return $listed
}
