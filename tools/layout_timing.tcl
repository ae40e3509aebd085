# ==============================================================================
# layout_timing.tcl
# laypnr settings that the 1.2 sessions and repairs need
# ==============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together; sign-off times them one by one (run 23).
proc time_inputs_apart {apart} {
    set_joint_inputs [expr {$apart ? 0 : 1}]
}

# Hold repair pads no endpoint that meets its margin, and sizes no cell
# down, since laypnr otherwise turns buffers into delay cells that fail the
# slew limit at SS.
set ::hold_repair_options {-hold_missed_only -skip_size_down}
