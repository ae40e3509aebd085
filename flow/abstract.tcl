# ==============================================================================
# abstract.tcl
# Abstract LEF of the routed block
# ==============================================================================

set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DB)

# Each routing layer in use is closed over the whole die. The notch stays
# closed on M1 to M7 in any case, by its own routing blockage.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
