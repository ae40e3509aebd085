# ==============================================================================
# check_views.tcl
# 1.4 timing views against the routed block, one corner
# ==============================================================================

# VIEW_SIDE=flat times the routed block and writes the port budgets and the
# wrapper. VIEW_SIDE=view times the corner's view in that wrapper, compares
# and exits 1 on any failure.

set corner  $::env(CORNER)
set side    $::env(VIEW_SIDE)
set work    $::env(CHECK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set port_sdc  $work/ports_$corner.sdc
set wrapper   $work/wrapper_$corner.v
set flat_file $work/flat_$corner.txt

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Worst slack by interface, direction and check
# ------------------------------------------------------------------------------

# The interface is the port name up to its first underscore.
proc interface_of {port} {
    lindex [split [regsub {\[.*} $port {}] _] 0
}

proc keep_worst {key slack} {
    if {![dict exists $::worst $key] || $slack < [dict get $::worst $key]} {
        dict set ::worst $key $slack
    }
}

proc worst_port_slacks {} {
    set ::worst {}
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -from [all_inputs] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_property $path endpoint]
            set direction [expr {[get_property $end is_port] ? "through" : "input"}]
            keep_worst [list [interface_of $start] $direction $check] [get_property $path slack]
        }
        foreach path [find_timing_paths -to [all_outputs] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property [get_property $path startpoint] is_port]} continue
            set end [get_full_name [get_property $path endpoint]]
            keep_worst [list [interface_of $end] output $check] [get_property $path slack]
        }
    }
    return $::worst
}

if {$side eq "flat"} {

    # --------------------------------------------------------------------------
    # Routed block at the corner
    # --------------------------------------------------------------------------

    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                                 AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $::env(LAYOUT_DB)
    read_spef $::env(LAYOUT_SPEF)

    # --------------------------------------------------------------------------
    # Functional constraints sorted
    # --------------------------------------------------------------------------

    set source_file [open $::env(VIEW_SDC)]
    set commands [split [string map [list "\\\n" " "] [read $source_file]] "\n"]
    close $source_file

    set clock_lines  {}
    set derate_lines {}
    set budget_lines {}
    set generated    {}
    set dropped      {}
    foreach line $commands {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)} $line -> command
        if {$command eq "create_generated_clock"} {
            regexp -- {-name (\S+)} $line -> name
            regexp -- {-source \[get_ports \{(\S+)\}\]} $line -> master
            if {[regexp -- {-edges \{(\d+) \d+ (\d+)\}} $line -> first third]} {
                set factor [expr {($third - $first) / 2}]
            } elseif {![regexp -- {-divide_by (\d+)} $line -> factor]} {
                error "check_views: no division in $line"
            }
            dict set generated $name [list $master $factor]
            lappend dropped $line
            continue
        }
        switch -- $command {
            current_design {}
            create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis {
                lappend clock_lines $line
            }
            set_timing_derate {
                if {[regexp {get_lib_cells} $line]} {
                    lappend derate_lines $line
                    lappend dropped $line
                } else {
                    lappend clock_lines $line
                }
            }
            set_input_delay - set_output_delay - set_load {
                lappend budget_lines $line
            }
            set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
                if {![regexp {get_pins|get_cells} $line]} {
                    error "check_views: exception on ports only, not handled: $line"
                }
                lappend dropped $line
            }
            default {
                error "check_views: command not handled: $line"
            }
        }
    }

    # Clock commands of the divided clocks go with their clocks.
    proc names_clock {line name} {
        regexp "\[\{ \]$name\(\[\} \]|\$)" $line
    }
    set kept_clock_lines {}
    foreach line $clock_lines {
        set divided 0
        foreach name [dict keys $generated] {
            if {[names_clock $line $name]} {
                set divided 1
            }
        }
        if {$divided} {
            lappend dropped $line
        } else {
            lappend kept_clock_lines $line
        }
    }

    foreach line [concat $kept_clock_lines $derate_lines] {
        eval $line
    }

    # --------------------------------------------------------------------------
    # Port budgets from the clock pin
    # --------------------------------------------------------------------------

    # A view has no reference pin, so each budget is moved onto the block's
    # clock port by the reference register's clock arrival. That arrival is
    # late for an input's -max and an output's -min, and early otherwise, as
    # the timer takes it. Budgets of a divided clock move to its master with
    # a multicycle of the division, as the top must write them.
    set arrivals {}
    set multicycles {}
    set port_lines {}
    foreach line $budget_lines {
        if {[regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\] } $line whole pin_name]} {
            set vertex [lindex [[get_pins $pin_name] vertices] 0]
            set late [expr {[string match "* -max *" $line] == [string match "set_input_delay *" $line]}]
            set bound [expr {$late ? "max" : "min"}]
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
            set arrival [get_property $path arrival]
            dict set arrivals [list $pin_name $bound] $arrival
            regsub -- {-reference_pin \[get_pins \{[^\}]*\}\] } $line {} line
            regexp {^(set_\w+_delay) (\S+) } $line -> command budget
            set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
            set line [format "%s %.3f %s" $command [expr {$budget + $shift}] \
                          [string range $line [expr {[string length $command] + [string length $budget] + 2}] end]]
        }
        dict for {name division} $generated {
            lassign $division master factor
            if {[regexp "\\\[get_clocks \\\{$name\\\}\\\]" $line]} {
                set line [string map [list "\[get_clocks \{$name\}\]" "\[get_clocks \{$master\}\]"] $line]
                regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port
                dict set multicycles $port $factor
            }
        }
        if {[regexp {get_pins|get_cells} $line]} {
            error "check_views: budget names an inner object: $line"
        }
        lappend port_lines $line
    }
    dict for {port factor} $multicycles {
        set way [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        lappend port_lines "set_multicycle_path -setup $factor $way \[get_ports \{$port\}\]"
        lappend port_lines "set_multicycle_path -hold [expr {$factor - 1}] $way \[get_ports \{$port\}\]"
    }

    set file [open $port_sdc w]
    puts $file "# Port budgets of kajaani_txp at $corner, from the clock ports"
    puts $file [join [concat $kept_clock_lines $port_lines] "\n"]
    close $file

    foreach line $port_lines {
        eval $line
    }

    # --------------------------------------------------------------------------
    # Wrapper of the view
    # --------------------------------------------------------------------------

    set directions {}
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set file [open $wrapper w]
    puts $file "module kajaani_txp_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set indices [dict get $bits $name]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $file "  $direction $range$name;"
    }
    puts $file "  kajaani_txp u_block ([join [lmap name [dict keys $directions] { string cat .$name ($name) }] {, }]);"
    puts $file "endmodule"
    close $file

    # --------------------------------------------------------------------------
    # Flat slack
    # --------------------------------------------------------------------------

    set file [open $flat_file w]
    dict for {key slack} [worst_port_slacks] {
        puts $file [format "slack %s %s %s %.2f" {*}$key $slack]
    }
    dict for {key arrival} $arrivals {
        puts $file [format "arrival %s %s %.2f" {*}$key $arrival]
    }
    foreach line $dropped {
        regexp {^(\S+)} $line -> command
        set target [expr {[regexp -- {-to \[(?:list )?\[?get_(\w+) \{([^\}]*)\}} $line -> kind first] ? "$kind:$first" : "-"}]
        set origin [expr {[regexp -- {-from \[(?:list )?\[?get_(\w+) \{([^\}]*)\}} $line -> kind first] ? "$kind:$first" : "-"}]
        puts $file "dropped $command $origin $target"
    }
    puts $file "end"
    close $file
    puts "check_views: flat timing of $corner written"
    exit 0
}

# ------------------------------------------------------------------------------
# View in its wrapper
# ------------------------------------------------------------------------------

read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design kajaani_txp_wrapper

read_sdc $port_sdc
set view [worst_port_slacks]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set tolerance $::env(VIEW_TOLERANCE)
set failures 0
proc failure {text} {
    puts "check_views: $text"
    incr ::failures
}

set flat {}
set complete 0
set source_file [open $flat_file]
while {[gets $source_file line] >= 0} {
    if {[regexp {^slack (\S+) (input|output|through) (setup|hold) (-?[0-9.]+)$} $line -> name direction check slack]} {
        dict set flat [list $name $direction $check] $slack
    } elseif {[regexp {^(arrival|dropped) } $line]} {
        continue
    } elseif {$line eq "end"} {
        set complete 1
    } else {
        failure "unparsed line in $flat_file: $line"
    }
}
close $source_file
if {!$complete} {
    failure "$flat_file ends early"
}

puts [format "%-8s %-8s %-6s %10s %10s %10s  %s" interface direction check view flat difference verdict]
foreach key [lsort [lsort -unique [concat [dict keys $flat] [dict keys $view]]]] {
    lassign $key name direction check
    if {![dict exists $view $key]} {
        puts [format "%-8s %-8s %-6s %10s %10.2f %10s  %s" $name $direction $check - [dict get $flat $key] - MISSING]
        failure "$name $direction $check timed flat but not in the view"
        continue
    }
    if {![dict exists $flat $key]} {
        puts [format "%-8s %-8s %-6s %10.2f %10s %10s  %s" $name $direction $check [dict get $view $key] - - MISSING]
        failure "$name $direction $check timed in the view but not flat"
        continue
    }
    set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
    puts [format "%-8s %-8s %-6s %10.2f %10.2f %10.2f  %s" $name $direction $check \
              [dict get $view $key] [dict get $flat $key] $difference $verdict]
    if {$verdict ne "ok"} {
        failure "$name $direction $check differs by [format %.2f $difference] ps"
    }
}

if {$failures} {
    puts "VIEW CHECK FAIL $corner: $failures problems"
    exit 1
}
puts "VIEW CHECK PASS $corner: every difference within $tolerance ps"
exit 0
