# ==============================================================================
# handoff_sdc.tcl
# One flat SDC file of a mode of release 1.4
# ==============================================================================

# The session of 1.0 (flow/handoff_sdc.tcl) on the mode files of 1.4.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mode    $::env(HANDOFF_MODE)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners and layout
# ------------------------------------------------------------------------------

# All three corners are loaded, so that each port budget is written against
# the one reference flip-flop that lies nearest the mean clock arrival at
# every corner.
define_corners SS TT FF

foreach corner {SS TT FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                                 AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# HANDOFF_SDC_DIR holds the mode files of a later release.
set sdc_dir constraints_1_4
if {[info exists ::env(HANDOFF_SDC_DIR)]} {
    set sdc_dir $::env(HANDOFF_SDC_DIR)
}

set clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
write_sdc -digits 4 $::env(HANDOFF_SDC)
