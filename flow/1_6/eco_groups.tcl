# ==============================================================================
# eco_groups.tcl
# Endpoint groups timed before and after the ECO
# ==============================================================================

# Instance names as the netlist writes them, without the escapes of the
# database
proc plain {name} {
    string map {\\ ""} $name
}

proc worst_slack {delay args} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return "untimed"
    }
    format %.1f [tcl::mathfunc::min {*}$slacks]
}

proc group_slacks {} {
    set result {}
    foreach {group names} $::timed_pins {
        set pins [get_pins -quiet $names]
        if {![llength $pins]} {
            lappend result $group untimed untimed
            continue
        }
        lappend result $group [worst_slack max -to $pins] [worst_slack min -to $pins]
    }
    lappend result "whole design" [worst_slack max] [worst_slack min]
}

# Endpoints whose paths the change reaches, the clock-gate enables that the
# phase net also drives, and the slot grants, by instance name and pin
set timed_groups {
    "perform registers"  {^u_cfg\.(acknowledge|config_|state|read_hold|command_rejected|swap_|release_valid|schedule_write|queue|index|size|engine|tick_period|sched_|mismatch_clear)} D
    "read_hold[1]"       {^u_cfg\.read_hold\[1\]\$}  D
    "completion_ready"   {^u_host_if\.completion_ready\$}  D
    "clock-gate enables" {^u_clkrst\.u_(core|half|quarter)_gate\.u_cell$}  ENA
    "slot grants"        {^u_slot_arb\.}  D
}
set timed_pins {}
foreach {group pattern pin} $timed_groups {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain [$inst getName]]] && [$inst findITerm $pin] ne "NULL"} {
            lappend names [$inst getName]/$pin
        }
    }
    lappend timed_pins $group $names
}

