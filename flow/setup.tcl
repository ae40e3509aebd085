# ==============================================================================
# setup.tcl
# Libraries, corners and wire models of the flow
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set layout_dir  $::env(LAYOUT_DIR)
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF. The fakerams have one view,
# which serves both corners. SLVT is read so that repair can swap late cells
# to it, within the 25% share that the SLVT check holds.
define_corners slow fast

set lib_groups {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}

foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} $lib_groups {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Cells barred from layout
# ------------------------------------------------------------------------------

# Scan flip-flops come in only by the swap, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7*}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each threshold has its own implant, so each gets fill of its own flavor.
set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ------------------------------------------------------------------------------
# Procedures shared by the stages
# ------------------------------------------------------------------------------

# Parasitic estimates and layers, once a design is loaded.
proc load_wire_models {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::dont_use_cells
}

# After the clock tree the constraints count port budgets from the tree's
# mean arrival and propagate the clocks.
# Repair can take the port buffer off an input, which sign-off then finds
# meeting logic directly (rst_core_n in one netlist, host_req_ready in
# another). Any input but the two clocks that meets logic gets one back.
# Bus brackets are kept out of the new names, because sign-off's parasitics
# reader lost the nets of a buffer named scan_in[0]_buffer.
proc buffer_bare_inputs {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk_core clk_ring}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength [lsearch -all -inline -not -regexp $masters {^BUF}]]} {
            set base [string map {[ _ ] _} $name]
            insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name ${base}_buffer -net_name ${base}_buffered
            puts "buffered input $name"
        }
    }
}

proc read_stage {name {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_db $::layout_dir/$name.odb
    read_sdc constraints/flow.sdc
    load_wire_models
}

# Slack at each corner, the worst paths and the electrical misses of a stage.
proc report_stage {name} {
    set file $::layout_dir/$name.rpt
    report_design_area > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format slack_only >> $file
    }
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc write_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    write_verilog $::layout_dir/$name.v
}
