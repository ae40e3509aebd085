# ==============================================================================
# session.tcl
# One-corner timing session of release 1.4
# ==============================================================================

# The session of the grade (FLOW_SDC names the constraints) with the wide
# index macro's views added. The session of 1.2 reads the three macros of
# 1.1 as it loads, so the fourth is read here, and extract_signoff finds its
# LEF through macro_names.

source flow/1_3/session.tcl

set wide_macro fakeram7_256x256
read_liberty $lib_dir/$wide_macro.lib
read_lef $platform/lef/$wide_macro.lef
lappend macro_names $wide_macro
