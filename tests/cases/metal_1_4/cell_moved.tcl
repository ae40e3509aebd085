# ==============================================================================
# cell_moved.tcl
# One register moved by a site during the edit
# ==============================================================================

proc metal_case_edit {} {
    set inst [$::block findInst {u_cfg.read_hold[0]$_DFFE_PP_}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
}
