# ==============================================================================
# wide_macro.sdc
# Derate of the wide index macro
# ==============================================================================

# fakeram7_256x256 has a typical view only, like the other fakerams, so its
# own delays carry the same 10%. The released constraints name the three
# macros of 1.1, and a query of this one there would match nothing.
set wide_macro [matching lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $wide_macro
set_timing_derate -late  1.10 -cell_delay $wide_macro
