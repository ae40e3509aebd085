# ==============================================================================
# extract.tcl
# Extraction of the 1.2 stages as sign-off runs it
# ==============================================================================

# Sign-off sets these resistances of the cut layers (ohms a cut) before it
# extracts, and the technology file's own values differ.
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_spef {file} {
    dict for {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
}
