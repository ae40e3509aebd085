# ==============================================================================
# session.tcl
# One-corner timing session of the 1.2 flow
# ==============================================================================

# Sign-off times one corner a session. With SS and FF loaded together the
# port drivers took the slow buffer at FF and the divided clocks the slow
# latency up to their gates, so every 1.2 session loads the one corner that
# CORNER names (SS, TT or FF).

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set layout_dir  $::env(LAYOUT_DIR)
set corner      $::env(CORNER)
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_groups {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}

foreach vt {RVT LVT SLVT} {
    foreach {group release} $lib_groups {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7*}

# The delay cells serve hold repair alone.
set delay_cells {}
foreach vt {R L SL} {
    foreach size {1 2 3 4} {
        lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
}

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

proc load_wire_models {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::dont_use_cells
}

proc read_stage {name {tree_built 0} {sdc constraints/flow.sdc}} {
    set ::clock_tree_built $tree_built
    read_db $::layout_dir/$name.odb
    read_sdc $sdc
    load_wire_models
}

# Hold repair with the delay cells freed, barred again afterwards. Returns
# the names of the cells that it inserted.
proc repair_hold {margin args} {
    set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::delay_cells
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set inserted {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend inserted [$inst getName]
        }
    }
    return $inserted
}

proc write_list {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

# Repair can take the port buffer off an input. Any input but the two clocks
# that meets logic gets one back.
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

proc report_stage {name} {
    set file $::layout_dir/$name.rpt
    report_design_area > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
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
