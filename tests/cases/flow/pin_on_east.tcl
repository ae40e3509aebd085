# ==============================================================================
# pin_on_east.tcl
# hint_data[0] moved to the east edge
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm "hint_data\[0\]"] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set size  [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $size}] 1000 [$die xMax] [expr {1000 + $size}]
