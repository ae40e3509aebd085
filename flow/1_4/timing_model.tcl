# ==============================================================================
# timing_model.tcl
# Liberty view of the routed 1.4 block, one corner
# ==============================================================================

# Only the one corner is loaded. With several corners in a session the fast
# view gets the slow clock-to-output, which hides hold misses at the top.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(CORNER)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                             AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}

# The fakerams have a typical view only, which stands at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one model, so the router's SPEF serves
# every corner.
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# The constraints carry no set_driving_cell. A driving cell on the clock
# port would be counted into every arc of the view, and the top adds its own.
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name kajaani_txp_$corner -cell_name kajaani_txp $::env(HANDOFF_LIB)
