# ==============================================================================
# eco.tcl
# Metal-only functional ECO of 1.6 on spare gates
# ==============================================================================

source flow/1_4/session.tcl

set input       $::env(ECO_INPUT)
set input_spef  $::env(ECO_INPUT_SPEF)
set spare_list  $::env(ECO_SPARE_LIST)
set plan_only   [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)}]
set output      kajaani_txp
set record_file $layout_dir/[expr {$plan_only ? "plan" : "eco"}].rpt

read_design $input 1 "" $input_spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Damage for make eco_cases_1_6. A case acts on the input database at once.
if {[info exists ::env(ECO_CASE)]} {
    source $::env(ECO_CASE)
}

source flow/1_6/eco_groups.tcl

# ------------------------------------------------------------------------------
# Points
# ------------------------------------------------------------------------------

# Each point is a net of the routed 1.5 netlist, found from a register pin
# where one exists and by its synthesized name otherwise, and checked by its
# driver (instance, pin, cell) and by the loads that the change needs. The
# names hold only for the netlist that the hash check of 1.5 passed.
#
#   name              net or register pin                 driver                                   loads
set points {
    sweep_busy_n      {{u_cfg.sweep_busy$_SDFFE_PP1P_} QN}  {{u_cfg.sweep_busy$_SDFFE_PP1P_} QN SDFHx3_ASAP7_75t_L}  {{_29215_ A}}
    sweep_busy        _05500_                            {_29215_ Y INVx5_ASAP7_75t_L}             {{_35511_ A} {load_slew638 A}}
    sweep_busy_copy   net638                             {load_slew638 Y BUFx4_ASAP7_75t_L}        {{_49424_ C2}}
    phase_n           {{u_clkrst.phase[0]$_DFF_P_} QN}    {{u_clkrst.phase[0]$_DFF_P_} QN SDFHx1_ASAP7_75t_R}      {}
    config_valid_n    {{u_cfg.config_valid$_SDFFE_PP0P_} QN} {{u_cfg.config_valid$_SDFFE_PP0P_} QN SDFHx1_ASAP7_75t_R} {{_35479_ B1}}
    revisit_clear     _11827_                            {_35478_ Y AO221x1_ASAP7_75t_R}           {{_35479_ B2}}
    hold_open         _11828_                            {_35479_ Y AO32x1_ASAP7_75t_R}            {{_35481_ A}}
    ready_gate        _11830_                            {_35481_ Y AND3x1_ASAP7_75t_R}            {{_52677_ B}}
    ready_next        {{u_host_if.completion_ready$_SDFF_PP0_} D} {_52677_ Y OA21x2_ASAP7_75t_R}    {}
    load_n            _12256_                            {_35907_ Y OR3x1_ASAP7_75t_R}             {{load_slew945 A}}
    address_id_n      _12253_                            {_35904_ Y NAND2x1_ASAP7_75t_R}           {}
    read_hold_1_next  {{u_cfg.read_hold[1]$_DFFE_PP_} D}  {_35920_ Y AO32x1_ASAP7_75t_R}            {}
}

# The loads of sweep_busy that form the perform term, and the registers
# that perform feeds. Every other register of the configuration unit is the
# sweep counter's.
set perform_loads {{_35511_ A} {_49424_ C2}}
set perform_registers {
    acknowledge command_rejected config_kind config_valid engine index mismatch_clear queue
    read_hold release_valid sched_data sched_line schedule_write size state swap_request
    swap_waiting tick_period
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# A captured access is performed only in a cycle whose next edge is a slot
# edge: sweep_busy becomes sweep_busy | ~phase[0] on the perform loads. The
# hold stays at a configuration's edge while a revisit is due: the open term
# of the hold is ANDed with ~(config_valid & revisit_due). The ID reads
# 0x7A03: bit 1 of the read hold is set on a read of the ID register.
#
#   role     kind     pins (spare pin, point or new net)
set gates {
    perform  andor_1  {A1 sweep_busy  A2 sweep_busy  B phase_n  Y perform_block}
    lift     mux_1    {A1 hold_open  A2 config_valid_n  B1 hold_open  B2 revisit_clear  Y hold_lift}
    id_bit   andor_1  {A1 id_read  A2 id_read  B read_hold_1_next  Y read_hold_1}
    id_read  nor2_1   {A load_n  B address_id_n  Y id_read}
}

# Loads moved to the new nets: instance, pin, the point it leaves, new net
set moves {
    {_35511_ A sweep_busy perform_block}
    {_49424_ C2 sweep_busy_copy perform_block}
    {_35481_ A hold_open hold_lift}
    {{u_cfg.read_hold[1]$_DFFE_PP_} D read_hold_1_next read_hold_1}
}

set new_nets {perform_block hold_lift id_read read_hold_1}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

set failures {}

proc fail {message} {
    lappend ::failures "ECO FAIL $message"
}

proc write_record {lines} {
    set channel [open $::record_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc stop_on_failures {lines} {
    if {[llength $::failures]} {
        write_record [concat $lines [list ""] $::failures]
        exit 1
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc register_cell {master} {
    regexp {^(SDF|DFF|ICG|fakeram|DHL|DLL)} $master
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
        }
    }
    return {}
}

proc has_load {net inst_name pin} {
    foreach iterm [$net getITerms] {
        if {[plain [[$iterm getInst] getName]] eq $inst_name && [[$iterm getMTerm] getName] eq $pin} {
            return 1
        }
    }
    return 0
}

# A point's net, or an empty string with the failure recorded
proc find_point {name spec} {
    if {[llength $spec] == 2} {
        lassign $spec inst_name pin
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "point $name: register $inst_name is not in the netlist"
            return ""
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "point $name: $inst_name/$pin is missing or open"
            return ""
        }
        return [$iterm getNet]
    }
    set net [$::block findNet $spec]
    if {$net eq "NULL"} {
        fail "point $name: net $spec is not in the netlist"
        return ""
    }
    return $net
}

# Registers reached from an instance's outputs through logic
proc fanout_registers {start} {
    set seen [dict create $start 1]
    set queue [list $start]
    set registers [dict create]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                set name [plain [$next getName]]
                if {[register_cell [[$next getMaster] getName]]} {
                    if {[[$load getMTerm] getName] ne "SI"} {
                        dict set registers [regsub {(\$.*|\[.*)$} $name ""] 1
                    }
                } elseif {![dict exists $seen $name]} {
                    dict set seen $name 1
                    lappend queue $next
                }
            }
        }
    }
    dict keys $registers
}

proc spare_unused {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net ne $tie_net} {
            return 0
        }
    }
    return 1
}

# Worst paths through the output of each spare used
proc spare_slacks {} {
    set result {}
    foreach {role kind pins} $::gates {
        set pin [get_pins [[lindex [dict get $::spares $role] 0] getName]/Y]
        lappend result $role [worst_slack max -through $pin] [worst_slack min -through $pin]
    }
    return $result
}

# Phase pins nearest the spare that takes the phase, and the wire of the
# phase net
proc phase_branch {} {
    set inst [lindex [dict get $::spares perform] 0]
    set nearest {}
    foreach iterm [[dict get $::nets phase_n] getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        set d [distance [centre $other] $inst]
        if {$nearest eq "" || $d < [lindex $nearest 0]} {
            set nearest [list $d [plain [$other getName]]/[[$iterm getMTerm] getName]]
        }
    }
    set wire [[dict get $::nets phase_n] getWire]
    list [um [lindex $nearest 0]] [lindex $nearest 1] [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# ------------------------------------------------------------------------------
# Checks of the input
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Metal-only ECO record of 1.6" "" \
    "input         [file tail $input], [file tail $input_spef]" \
    "session       $corner, [file tail $flow_sdc]" ""

set nets [dict create]
foreach {name spec driver loads} $points {
    set net [find_point $name $spec]
    if {$net eq ""} continue
    set found [driver_of $net]
    if {$found ne $driver} {
        fail "point $name: net [$net getName] is driven by [expr {[llength $found] ? [join $found /] : "nothing"}], not by [join $driver /]"
        continue
    }
    foreach load $loads {
        lassign $load inst_name pin
        if {![has_load $net $inst_name $pin]} {
            fail "point $name: net [$net getName] has no load $inst_name/$pin"
        }
    }
    dict set nets $name $net
}
stop_on_failures $lines

lappend lines "points" [format "  %-18s %-12s %s" point net "driver"]
foreach {name spec driver loads} $points {
    lappend lines [format "  %-18s %-12s %s" $name [[dict get $nets $name] getName] [join $driver " "]]
}

# The perform loads must reach only the registers that perform feeds, and
# no other load of sweep_busy may reach one of them.
set perform_names [lmap register $perform_registers { string cat u_cfg. $register }]
set sweep_loads {}
foreach point {sweep_busy_n sweep_busy sweep_busy_copy} {
    foreach iterm [[dict get $nets $point] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[register_cell $master] || [regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"
            && [[[$inst findITerm Y] getNet] getName] in [lmap point {sweep_busy sweep_busy_copy} { [dict get $nets $point] getName }]} {
            continue
        }
        lappend sweep_loads [list [plain [$inst getName]] [[$iterm getMTerm] getName]]
    }
}
lappend lines "" "loads of sweep_busy by the registers they reach"
foreach load $sweep_loads {
    lassign $load inst_name pin
    set reached [fanout_registers [$block findInst $inst_name]]
    set perform [llength [lmap register $reached { expr {$register in $perform_names ? $register : [continue]} }]]
    set other [lmap register $reached { expr {$register in $perform_names ? [continue] : $register} }]
    set chosen [expr {$load in $perform_loads}]
    lappend lines [format "  %-16s %-3s %-8s perform registers %2d, others %s" $inst_name $pin \
        [expr {$chosen ? "changed" : "kept"}] $perform [expr {[llength $other] ? [lrange $other 0 3] : "none"}]]
    if {$chosen && ([llength $other] || !$perform)} {
        fail "perform load $inst_name/$pin reaches [expr {[llength $other] ? "[lrange $other 0 3]" : "no register that perform feeds"}]"
    }
    if {!$chosen && $perform} {
        fail "load $inst_name/$pin of sweep_busy reaches $perform registers that perform feeds and is not changed"
    }
}
foreach load $perform_loads {
    if {$load ni $sweep_loads} {
        fail "perform load [join $load /] is not a load of sweep_busy"
    }
}
stop_on_failures $lines

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Each gate is taken from the group that needs the least wire to the
# drivers of its inputs and to the loads of its output, a median rather
# than a mean, so that one far driver does not pull it away from its cone.
# A spare is the weakest driver on its nets (NOR2xp33 and x1 cells), so its
# output wire counts four times: the long wires go to the inputs, which the
# design's own gates drive. A gate that feeds another new gate is chosen
# after it and placed by it.
set output_weight 4

proc moved_loads {net_role} {
    set places {}
    foreach move $::moves {
        lassign $move inst_name load_pin from to
        if {$to eq $net_role} {
            lappend places [centre [$::block findInst $inst_name]]
        }
    }
    foreach {role kind pins} $::gates {
        if {[lsearch -exact [dict values [dict remove $pins Y]] $net_role] >= 0} {
            if {[dict exists $::spares $role]} {
                lappend places [centre [lindex [dict get $::spares $role] 0]]
            } else {
                lappend places {*}[moved_loads [dict get $pins Y]]
            }
        }
    }
    return $places
}

proc input_drivers {pins} {
    set places {}
    dict for {pin role} [dict remove $pins Y] {
        if {![dict exists $::nets $role]} continue
        foreach iterm [[dict get $::nets $role] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend places [centre [$iterm getInst]]
            }
        }
    }
    lsort -unique $places
}

proc distance {place inst} {
    lassign [centre $inst] x y
    expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
}

set taken [dict create]
set spares [dict create]
lappend lines "" "spares, distances in um" \
    [format "  %-9s %-24s %-22s %-7s %8s %8s %8s" role instance cell group "to cone" farthest "wire"]
foreach {role kind pins} $gates {
    set loads [moved_loads [dict get $pins Y]]
    set drivers [input_drivers $pins]
    set places [concat $drivers $loads]
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(.+)_${kind}\$" [$inst getName] -> group]} continue
        if {[dict exists $taken [$inst getName]]} continue
        set tie_net [$block findNet spare_${group}_low]
        if {$tie_net eq "NULL" || ![spare_unused $inst $tie_net]} continue
        set wire [expr {[tcl::mathop::+ {*}[lmap place $drivers { distance $place $inst }]]
                        + $output_weight * [tcl::mathop::+ {*}[lmap place $loads { distance $place $inst }]]}]
        if {$best eq "" || $wire < [lindex $best 0]} {
            set best [list $wire $inst $group]
        }
    }
    if {$best eq ""} {
        fail "no unused spare $kind for $role"
        stop_on_failures $lines
    }
    lassign $best cost inst group
    set wire [tcl::mathop::+ {*}[lmap place $places { distance $place $inst }]]
    dict set taken [$inst getName] 1
    set cone [expr {[tcl::mathop::+ {*}[lmap place $loads { distance $place $inst }]] / [llength $loads]}]
    set far [tcl::mathfunc::max {*}[lmap place $places { distance $place $inst }]]
    dict set spares $role [list $inst $group $cone]
    lappend lines [format "  %-9s %-24s %-22s %-7s %8.2f %8.2f %8.2f" $role [$inst getName] \
        [[$inst getMaster] getName] $group [um $cone] [um $far] [um $wire]]
}

# ------------------------------------------------------------------------------
# Timing before the edit
# ------------------------------------------------------------------------------

if {$plan_only} {
    estimate_parasitics -placement
}
set slacks_before [group_slacks]
set places        [cell_places]
set phase_before  [lindex [phase_branch] 2]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

if {!$plan_only} {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
}

foreach name $new_nets {
    set net_name eco_$name
    if {[$block findNet $net_name] ne "NULL"} {
        fail "net $net_name is already in the design"
        stop_on_failures $lines
    }
    dict set nets $name [odb::dbNet_create $block $net_name]
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

foreach move $moves {
    lassign $move inst_name pin from to
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $to]
    touch [dict get $nets $to]
}

# The spares and their tie nets are dont_touch, which bars any change of
# their connections. It is lifted for the edit and set again after it.
foreach {role kind pins} $gates {
    lassign [dict get $spares $role] inst group
    set tie_net [$block findNet spare_${group}_low]
    $tie_net setDoNotTouch 0
    $inst setDoNotTouch 0
    touch $tie_net
    foreach {pin net_role} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [dict get $nets $net_role]
        touch [dict get $nets $net_role]
    }
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# The plan times the edited netlist with placement estimates on every net,
# before and after, so that each group's change is the budget of the new
# gates and wires. Nothing is routed or written.
if {$plan_only} {
    estimate_parasitics -placement
    set slacks_after [group_slacks]
    lappend lines "" "budget at $corner, placement estimates on every net, ps" \
        [format "  %-20s %10s %10s %10s %10s" group "setup" "after" "hold" "after"]
    foreach {group setup hold} $slacks_before {group_after setup_after hold_after} $slacks_after {
        lappend lines [format "  %-20s %10s %10s %10s %10s" $group $setup $setup_after $hold $hold_after]
    }
    lappend lines "" "worst paths through each spare at $corner, placement estimates, ps" \
        [format "  %-20s %10s %10s" spare setup hold]
    foreach {role setup hold} [spare_slacks] {
        lappend lines [format "  %-20s %10s %10s" $role $setup $hold]
    }
    lassign [phase_branch] branch nearest
    lappend lines "" [format "phase branch  %.2f um from %s to the perform spare" $branch $nearest] \
        "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    lappend lines "" "new nets, half-perimeter of their pins, um"
    foreach name $new_nets {
        set net [dict get $nets $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        lappend lines [format "  %-20s %8.2f" eco_$name [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    }
    write_record [concat $lines [list "" "ECO PLAN"]]
    exit 0
}

# ------------------------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------------------------

# Fill stays in place and every cell keeps its site, so the base layers are
# those of 1.5.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc $layout_dir/${output}_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

lappend lines "" "loads moved"
foreach move $moves {
    lassign $move inst_name pin from to
    lappend lines [format "  %-34s from %-12s to eco_%s" $inst_name/$pin [[dict get $nets $from] getName] $to]
}
lappend lines "" "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]" \
    "router violations $violations"
if {$violations > 0} {
    fail "$violations router violations, listed in ${output}_drc.rpt"
}

# ------------------------------------------------------------------------------
# Cells kept
# ------------------------------------------------------------------------------

set after [cell_places]
set changed {}
dict for {name place} $places {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $place} {
        lappend changed "$name [dict get $after $name], was $place"
    }
}
foreach name [dict keys $after] {
    if {![dict exists $places $name]} {
        lappend changed "$name added"
    }
}
lappend lines "cells changed [llength $changed] of [dict size $places]"
foreach entry [lrange $changed 0 9] {
    fail "cell $entry"
}
stop_on_failures $lines

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

write_stage $output
extract_signoff $layout_dir/$output.spef
report_stage $output

set slacks_after [group_slacks]
lassign [phase_branch] branch nearest phase_after
lappend lines "" [format "phase branch  %.2f um from %s to the perform spare, phase net %.2f um routed, was %.2f um" \
    $branch $nearest $phase_after $phase_before]
lappend lines "" "worst paths through each spare at $corner, ps" [format "  %-20s %10s %10s" spare setup hold]
foreach {role setup hold} [spare_slacks] {
    lappend lines [format "  %-20s %10s %10s" $role $setup $hold]
    foreach kind {setup hold} slack [list $setup $hold] {
        if {$slack eq "untimed"} {
            fail "no $kind path through the $role spare at $corner"
        } elseif {$slack < 0} {
            fail "$role spare $kind slack $slack ps at $corner"
        }
    }
}
# The spares are the weakest drivers of the nets they join, so their slew
# and load are checked against the library limits here, before sign-off.
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
lappend lines "" "slew violations $slews, capacitance violations $loads"
if {$slews + $loads > 0} {
    fail "$slews slew and $loads capacitance violations at $corner, see $output.rpt"
}
lappend lines "" "slack at $corner, ps" [format "  %-20s %10s %10s %10s %10s" group "setup" "after" "hold" "after"]
foreach {group setup hold} $slacks_before {group_after setup_after hold_after} $slacks_after {
    lappend lines [format "  %-20s %10s %10s %10s %10s" $group $setup $setup_after $hold $hold_after]
    foreach kind {setup hold} slack [list $setup_after $hold_after] {
        if {$slack eq "untimed"} {
            fail "$group has no $kind paths at $corner"
        } elseif {$slack < 0} {
            fail "$group $kind slack $slack ps at $corner"
        }
    }
}

# Spares used, and the spare list of 1.6 without them
set channel [open $layout_dir/spares_used.csv w]
puts $channel "# written by flow/1_6/eco.tcl"
puts $channel "role,instance,cell,group,x_um,y_um,distance_um,pins"
foreach {role kind pins} $gates {
    lassign [dict get $spares $role] inst group distance
    lassign [centre $inst] x y
    set connections [lmap {pin net_role} $pins { string cat $pin = [[dict get $nets $net_role] getName] }]
    puts $channel [join [list $role [$inst getName] [[$inst getMaster] getName] $group \
        [format %.3f [um $x]] [format %.3f [um $y]] [format %.2f [um $distance]] [join $connections " "]] ,]
}
close $channel

set used [lmap {role kind pins} $gates { [lindex [dict get $spares $role] 0] getName }]
set source [open $spare_list]
set channel [open $layout_dir/spares.txt w]
set kept 0
while {[gets $source line] >= 0} {
    if {[lindex $line 0] in $used} continue
    puts $channel $line
    if {![string match #* $line]} {
        incr kept
    }
}
close $source
close $channel
lappend lines "" "spare list of 1.6: $kept cells, [llength $used] used"

if {[llength $failures]} {
    file delete -force {*}[lmap suffix {odb def v spef} { string cat $layout_dir/$output. $suffix }]
}
stop_on_failures $lines
write_record [concat $lines [list "" "ECO PASS"]]
