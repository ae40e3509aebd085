# ==============================================================================
# equiv_netlist.tcl
# Placed netlist without scan outputs, for the equivalence check
# ==============================================================================

# The RTL ties scan_out low, so the check compares the functional ports only.
# STAGE names the stage and EQUIV_NETLIST the file to write.

source flow/setup.tcl
read_db $layout_dir/$::env(STAGE).odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
