# ==============================================================================
# abstract.tcl
# Abstract LEF of the routed 1.5 block
# ==============================================================================

set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DB)

# The rectangle needs no cut-out, so every layer that the block occupies is
# closed over the whole outline, as the writer chooses them.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

set die [[ord::get_db_block] getDieArea]
puts [format "abstract: %.3f x %.3f um, %d pins" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
          [llength [[ord::get_db_block] getBTerms]]]
