# ==============================================================================
# session.tcl
# One-corner timing session of the 1 GHz grade
# ==============================================================================

# The correlated session of 1.2 (flow/1_2/session.tcl, run 23), read as it
# stands, on the grade's constraints: FLOW_SDC names them, and every stage
# reads them unless it names others.

source flow/1_2/session.tcl

set flow_sdc $::env(FLOW_SDC)

proc read_design {odb {tree_built 0} {sdc ""} {parasitics ""}} {
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    set ::clock_tree_built $tree_built
    set ::port_delays {}
    read_db $odb
    load_wire_models
    use_parasitics $parasitics
    read_sdc $sdc
}

proc read_stage {name {tree_built 0} {sdc ""} {parasitics ""}} {
    read_design $::layout_dir/$name.odb $tree_built $sdc $parasitics
}
