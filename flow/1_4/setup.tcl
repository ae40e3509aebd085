# ==============================================================================
# setup.tcl
# Wide index macro in the two-corner setup
# ==============================================================================

# Sourced after flow/setup.tcl, which reads the three macros of 1.1.
set wide_macro fakeram7_256x256

foreach corner {slow fast} {
    read_liberty -corner $corner $lib_dir/$wide_macro.lib
}
read_lef $platform/lef/$wide_macro.lef
lappend macro_names $wide_macro
