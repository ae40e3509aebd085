# ==============================================================================
# session.tcl
# One-corner timing session of the 1.2 flow
# ==============================================================================

# Sign-off times one corner a session, and so does every 1.2 session: the
# corner that CORNER names (SS, TT or FF). The session times as sign-off does
# (run 23, runs/correlation_1_2.rst, flow/1_2/correlate.tcl): on the released
# 1.1 database and sign-off's SPEF every endpoint's setup and hold slack is
# within 2 ps of sign-off's, in both modes at SS, TT and FF. What it takes:
#
# - One corner. With SS and FF in one session the fast cells of XOR2 and
#   XNOR2 lose the arcs that only the fast library has (STA-1122), up to
#   9 ps of setup at FF, and port delays can't follow two corners (below).
# - Inputs timed one by one (time_inputs_apart). The layout tool times the
#   inputs of a gate that carry one signal as switching together, which
#   sign-off does not: up to 18 ps (FF) and 25 ps (SS) less hold slack, on
#   about 1,750 endpoints by more than 2 ps.
# - Port delays with a reference pin restated as sign-off's timer reads
#   them (restate_port_delay), on the parasitics at hand (use_parasitics):
#   up to 42 ps on port paths.
# - Parasitics extracted as sign-off extracts them (extract_signoff). The
#   layout tool's own extraction, with the same rules and cut resistances,
#   is up to 38 ps off in setup and 22 ps in hold at SS.
#
# Sign-off reads run-time copies of the SEQ libraries with the clock gates'
# fall-arc conditions blanked. They change no slack of this session (run
# 23), so it reads the platform's; LIBERTY_SEQ_DIR names another folder for
# the SEQ libraries, for that measurement.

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

set seq_dir [expr {[info exists ::env(LIBERTY_SEQ_DIR)] ? $::env(LIBERTY_SEQ_DIR) : $lib_dir}]

foreach vt {RVT LVT SLVT} {
    foreach {group release} $lib_groups {
        set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
        read_liberty $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# The inputs of a gate that carry one signal switch one by one, as sign-off
# times them.
source tools/layout_timing.tcl
time_inputs_apart 1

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

# A design, its parasitics, then its constraints: sign-off reads its SPEF
# before the SDC, so that the reference pins of the port delays are chosen
# on the parasitics that time them. parasitics is empty (none yet),
# placement or a SPEF file (use_parasitics); a global-route estimate needs
# the stage's global route first, and use_parasitics after it.
proc read_design {odb {tree_built 0} {sdc constraints/flow.sdc} {parasitics ""}} {
    set ::clock_tree_built $tree_built
    set ::port_delays {}
    read_db $odb
    load_wire_models
    use_parasitics $parasitics
    read_sdc $sdc
}

proc read_stage {name {tree_built 0} {sdc constraints/flow.sdc} {parasitics ""}} {
    read_design $::layout_dir/$name.odb $tree_built $sdc $parasitics
}

# Parasitics for timing: placement, global_routing (estimates), a SPEF file,
# or none. The port delays are then restated on them.
proc use_parasitics {parasitics} {
    switch -- $parasitics {
        ""             { }
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default        { read_spef $parasitics }
    }
    refresh_port_delays
}

# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------

# The constraints give each port's delay against the clock arrival at one
# register (at_mean_arrival: -reference_pin, once the tree is built). The
# layout tool and sign-off's timer read such a delay differently: sign-off
# counts an input from the reference pin's early arrival for hold and its
# late one for setup, an output against the same, and credits no
# reconvergence but that of a generated clock's source path; the layout tool
# credits none to an input, and counts an output against the early arrival
# for setup and the late one for hold, with the reconvergence to the
# launching register. So each such delay is set here without the reference
# pin, with that pin's arrival, less the one at the clock's own source pin
# (which the tool adds to a delay on a generated clock), taken into the
# value: the times that sign-off's timer gives. The arrivals are those of
# the parasitics at hand; use_parasitics sets the delays again on new ones,
# with the reference pin chosen again as the SDC chooses it.

# {kind, words, ports: entry} of each restated delay, so that an SDC read
# again replaces its own.
set port_delays {}

proc port_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "port delays: no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# The delay's value as sign-off times it, for the reference pin's arrival.
proc port_delay_value {kind clock side delay pin} {
    set sources [[lindex [get_clocks $clock] 0] sources]
    if {[llength $sources] != 1} {
        error "port delays: $clock has [llength $sources] source pins"
    }
    lassign [port_arrival $pin $clock] early late
    lassign [port_arrival [lindex $sources 0] $clock] source_early source_late
    set time [expr {$side eq "min" ? $early - $source_early : $late - $source_late}]
    expr {$kind eq "set_input_delay" ? $delay + $time : $delay - $time}
}

proc restate_port_delay {kind args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [uplevel 1 [list ::real_$kind {*}$args]]
    }
    set pin  [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    foreach flag {-clock_fall -rise -fall -add_delay -network_latency_included -source_latency_included} {
        if {$flag in $args} {
            error "port delays: $kind $flag with a reference pin is not restated"
        }
    }
    set sides [lmap flag {-min -max} { if {$flag ni $args} continue; string range $flag 1 end }]
    set at [lsearch -exact $args -clock]
    if {[llength $sides] != 1 || $at < 0} {
        error "port delays: $kind needs -clock and one of -min and -max: $args"
    }
    set clock [get_name [lindex [get_clocks [lindex $args $at+1]] 0]]
    set entry [dict create kind $kind clock $clock side [lindex $sides 0] \
        delay [lindex $args end-1] ports [lindex $args end] words [lrange $args 0 end-2]]
    dict set ::port_delays [list $kind [dict get $entry words] [dict get $entry ports]] $entry
    set_port_delay $entry $pin
}

proc set_port_delay {entry pin} {
    dict with entry {
        set value [port_delay_value $kind $clock $side $delay $pin]
        ::real_$kind {*}$words $value $ports
    }
}

# Each restated delay again, on the arrivals of the parasitics at hand.
proc refresh_port_delays {} {
    set pins {}
    foreach entry [dict values $::port_delays] {
        set clock [dict get $entry clock]
        if {![dict exists $pins $clock]} {
            set words [at_mean_arrival $clock]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} {
                error "port delays: $clock has no reference pin now"
            }
            dict set pins $clock [lindex $words $at+1]
        }
        set_port_delay $entry [dict get $pins $clock]
    }
}

foreach kind {set_input_delay set_output_delay} {
    if {[info commands ::real_$kind] eq ""} {
        rename ::$kind ::real_$kind
        interp alias {} ::$kind {} restate_port_delay $kind
    }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Parasitics as sign-off extracts them: its extractor (openroad, or
# SIGNOFF_EXTRACTOR) on the layout's DEF, with the platform's rules and
# sign-off's cut resistances (build/signoff_1_1/parasitics/SS.tcl), and the
# LEFs that sign-off reads. The layout tool's own extraction, with the same
# rules and cuts, gives 16% more ground capacitance a net (median) and 38 ps
# of setup at SS. The SPEF is then read, with the port delays set again.
set signoff_cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_signoff {spef} {
    set stem [file rootname $spef]
    write_def $stem.extract.def
    set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {L R SL SRAM} {
        lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_names {
        lappend lefs $::platform/lef/$macro.lef
    }
    set channel [open $stem.extract.tcl w]
    puts $channel [join [list \
        [list foreach lef $lefs { read_lef $lef }] \
        [list read_def $stem.extract.def] \
        [list dict for {layer ohms} $::signoff_cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }] \
        [list define_process_corner -ext_model_index 0 X] \
        [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules] \
        [list write_spef $spef.new]] \n]
    close $channel
    set tool [expr {[info exists ::env(SIGNOFF_EXTRACTOR)] ? $::env(SIGNOFF_EXTRACTOR) : "openroad"}]
    file delete -force $spef.new
    if {[catch {exec $tool -no_splash -exit $stem.extract.tcl > $stem.extract.log 2>@1} message]
        || ![file exists $spef.new]} {
        error "extract_signoff: $tool failed, see $stem.extract.log"
    }
    file rename -force $spef.new $spef
    file delete $stem.extract.def
    use_parasitics $spef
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
