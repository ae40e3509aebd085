# ==============================================================================
# hold.tcl
# Hold repair of the grade after the clock trees
# ==============================================================================

source flow/1_3/session.tcl
read_stage 3_tree 1 $flow_sdc placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Margin
# ------------------------------------------------------------------------------

# The placement estimate error on hold paths at FF plus the error of the
# flow against sign-off, both measured on the database of 1.1.
set hold_margin $::env(HOLD_MARGIN_CTS)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source flow/1_3/repair.tcl
set inserted [hold_repair $hold_margin $layout_dir/hold_cells_cts.txt]
puts "hold repair after the trees: [llength $inserted] cells at a margin of $hold_margin ps"

detailed_placement
check_placement -verbose

use_parasitics placement
report_stage 3_cts
write_stage 3_cts
