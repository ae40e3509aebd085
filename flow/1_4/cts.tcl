# ==============================================================================
# cts.tcl
# Scan order and setup repair of 1.4 behind the trees
# ==============================================================================

source flow/1_4/session.tcl
read_stage 3_clock 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

use_parasitics placement

source flow/1_4/scan_order.tcl

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap
buffer_bare_inputs

detailed_placement
check_placement -verbose

use_parasitics placement
report_stage 3_tree
report_clock_skew >> $layout_dir/3_tree.rpt
write_stage 3_tree
