# ==============================================================================
# cell_in_notch.tcl
# One scan flip-flop moved into the MSI-X quarter
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] * 3 / 4}] [expr {[$die yMax] * 3 / 4}]
        break
    }
}
