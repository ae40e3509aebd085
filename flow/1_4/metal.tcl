# ==============================================================================
# metal.tcl
# Metal-only rehearsal of the ID revision on spare gates
# ==============================================================================

source flow/1_4/session.tcl

set input       $::env(METAL_INPUT)
set input_spef  [file rootname $input].spef
set output      kajaani_txp
set record_file $layout_dir/metal.rpt

read_design $input 1 "" $input_spef
set block [ord::get_db_block]

# Damage for make metal_cases_1_4. A case acts on the input at once, or on
# the edited database through a proc metal_case_edit.
if {[info exists ::env(METAL_CASE)]} {
    source $::env(METAL_CASE)
}

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

# The ID register reads 0x7A02. Its value is loaded into u_cfg.read_hold
# with the acknowledge of a read, so read_hold[0] is cleared and read_hold[1]
# set whenever a read of ADDRESS_ID is loaded:
#
#   id_read   = load & (access_address == ADDRESS_ID)
#   D0        = D0_old & ~id_read
#   D1        = D1_old | id_read
#
# Both decode nets come from the synthesized netlist of 1.4 and keep their
# names through layout. Each is checked against its driver before use, so
# that a netlist built anew stops the stage instead of wiring the spares
# to the wrong logic.
set load_n       _12256_
set address_id_n _12253_
set net_drivers  [dict create $load_n _35907_ $address_id_n _35904_]

set registers {{u_cfg.read_hold[0]$_DFFE_PP_} {u_cfg.read_hold[1]$_DFFE_PP_}}

# Spare gate of each role, by its name within a group
set roles {
    decode  nor2_1
    invert  inv_1
    clear   mux_1
    raise   andor_1
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

set failures {}

proc fail {message} {
    lappend ::failures "METAL FAIL $message"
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

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [$iterm getInst] getName
    }]
    return $drivers
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc worst_slack {delay} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        error "no $delay paths reported"
    }
    tcl::mathfunc::min {*}$slacks
}

proc pin_slack {pin delay} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $pin]] 0]
    if {$path eq ""} {
        return "untimed"
    }
    format %.2f [get_property $path slack]
}

proc endpoint_slacks {} {
    lmap register $::registers {
        list [pin_slack $register/D max] [pin_slack $register/D min]
    }
}

# ------------------------------------------------------------------------------
# Checks of the input
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Metal-only rehearsal record" "" \
    "input         [file tail $input], [file tail $input_spef]" \
    "session       $corner, [file tail $flow_sdc]" ""

dict for {name expected} $net_drivers {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in the routed netlist"
        continue
    }
    set drivers [driver_of $net]
    if {$drivers ne [list $expected]} {
        fail "net $name is driven by [expr {[llength $drivers] ? $drivers : "nothing"}], not by $expected"
    }
}

set cut_nets {}
foreach register $registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        fail "register $register is not in the routed netlist"
        continue
    }
    set net [[iterm_of $inst D] getNet]
    if {$net eq "NULL"} {
        fail "$register/D is open"
        continue
    }
    lappend cut_nets [$net getName]
}
stop_on_failures $lines

# ------------------------------------------------------------------------------
# Spare group
# ------------------------------------------------------------------------------

# The group nearest to the two registers whose gates of every role are
# still unused: inputs on the group's tie net and outputs open.
proc register_centre {} {
    set x 0.0
    set y 0.0
    foreach name $::registers {
        set box [[$::block findInst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $::registers]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $::registers]}]
    }
    list $x $y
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

lassign [register_centre] centre_x centre_y
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_nor2_1$} [$inst getName] -> group]} continue
    set tie_net [$block findNet spare_${group}_low]
    if {$tie_net eq "NULL"} continue
    set usable 1
    foreach {role kind} $roles {
        set spare [$block findInst spare_${group}_$kind]
        if {$spare eq "NULL" || ![spare_unused $spare $tie_net]} {
            set usable 0
        }
    }
    if {!$usable} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $group]
    }
}
if {$best eq ""} {
    fail "no spare group with an unused gate of every role"
    stop_on_failures $lines
}
lassign $best distance group
set tie_net [$block findNet spare_${group}_low]
set spares [dict create]
foreach {role kind} $roles {
    dict set spares $role [$block findInst spare_${group}_$kind]
}
lappend lines [format "spare group   %s, %.2f um from the registers" $group [expr {$distance / [$block getDbUnitsPerMicron]}]]

# ------------------------------------------------------------------------------
# Timing and places before the edit
# ------------------------------------------------------------------------------

set slacks_before [endpoint_slacks]
set setup_before  [worst_slack max]
set hold_before   [worst_slack min]
set places        [cell_places]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The NOR2 of the two active-low nets gives id_read. The AO22 serves as an
# AND2 with its B pair left on the tie net, and the AO21 as an OR2 with both
# A inputs on id_read.
lassign $cut_nets data_0 data_1
set wiring [list \
    decode {A load_n        B address_id_n  Y id_read} \
    invert {A id_read                       Y id_read_n} \
    clear  {A1 data_0       A2 id_read_n    Y read_hold_0} \
    raise  {A1 id_read      A2 id_read      B data_1       Y read_hold_1}]

set net_names [dict create \
    load_n       $load_n \
    address_id_n $address_id_n \
    data_0       $data_0 \
    data_1       $data_1 \
    id_read      metal_id_read \
    id_read_n    metal_id_read_n \
    read_hold_0  metal_read_hold_0 \
    read_hold_1  metal_read_hold_1]

foreach role {id_read id_read_n read_hold_0 read_hold_1} {
    set name [dict get $net_names $role]
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name is already in the design"
        stop_on_failures $lines
    }
    odb::dbNet_create $block $name
}

# The spares and their tie net are dont_touch, which bars any change of
# their connections. It is lifted for the edit and set again after it.
$tie_net setDoNotTouch 0
set touched [dict create [$tie_net getName] 1]
set used {}
foreach {role pins} $wiring {
    set inst [dict get $spares $role]
    $inst setDoNotTouch 0
    foreach {pin role_net} $pins {
        set net [$block findNet [dict get $net_names $role_net]]
        set iterm [iterm_of $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch 1
    lappend used [list $role [$inst getName] [[$inst getMaster] getName]]
}
$tie_net setDoNotTouch 1

# Cuts: each register's D leaves its old cone for the spare's output
foreach register $registers role_net {read_hold_0 read_hold_1} {
    set iterm [iterm_of [$block findInst $register] D]
    $iterm disconnect
    $iterm connect [$block findNet [dict get $net_names $role_net]]
}

if {[info procs metal_case_edit] ne ""} {
    metal_case_edit
}

# ------------------------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------------------------

# Fill stays in place: every cell of the routed database keeps its site, so
# the base layers are those of 1.4.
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

lappend lines "" "spare gates used"
foreach entry $used {
    lassign $entry role name master
    lappend lines [format "  %-8s %-28s %s" $role $name $master]
}
lappend lines "" "nets cut"
foreach register $registers old [list $data_0 $data_1] new {metal_read_hold_0 metal_read_hold_1} {
    lappend lines [format "  %-32s %-10s now on %s" $register/D $old $new]
}
lappend lines "" "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]" \
    "router violations $violations"

if {$violations > 0} {
    fail "$violations router violations, listed in ${output}_drc.rpt"
}

# ------------------------------------------------------------------------------
# Cells kept
# ------------------------------------------------------------------------------

# A metal-only change keeps every cell, its master, place and orientation.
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

set slacks_after [endpoint_slacks]
set setup_after  [worst_slack max]
set hold_after   [worst_slack min]

lappend lines "" [format "%-40s %10s %10s" "slack at $corner, ps" before after]
foreach register $registers before $slacks_before after $slacks_after {
    foreach kind {setup hold} index {0 1} {
        lappend lines [format "%-40s %10s %10s" "$register/D $kind" [lindex $before $index] [lindex $after $index]]
    }
}
lappend lines [format "%-40s %10.2f %10.2f" "worst setup" $setup_before $setup_after]
lappend lines [format "%-40s %10.2f %10.2f" "worst hold" $hold_before $hold_after]

foreach kind {setup hold} slack [list $setup_after $hold_after] {
    if {$slack < 0} {
        fail "$kind slack [format %.2f $slack] ps at $corner"
    }
}
if {[llength $failures]} {
    file delete -force {*}[lmap suffix {odb def v spef} { string cat $layout_dir/$output. $suffix }]
}
stop_on_failures $lines
write_record [concat $lines [list "" "METAL PASS"]]
