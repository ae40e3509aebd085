# ==============================================================================
# macro_turned.tcl
# u_last_lo turned with its pins away from the spine
# ==============================================================================

set inst [[ord::get_db_block] findInst u_last_lo.u_macro]
set box  [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
