# ==============================================================================
# port_slack.tcl
# Worst slack of each functional port group of 1.4
# ==============================================================================

# One corner a session, as sign-off times: setup at SS, hold at FF. The
# routed stage (PORT_SLACK_STAGE) with its SPEF (PORT_SLACK_SPEF), the
# functional constraints of 1.4 (PORT_SLACK_SDC), and the groups of the
# integration notes (section 10.3). A group whose ports match nothing, or
# whose paths are all unconstrained, stops the session: no slack is written
# for it. The table goes to PORT_SLACK_OUT, a line a group: name, check,
# slack in ps.

source flow/1_4/session.tcl

set stage  $::env(PORT_SLACK_STAGE)
set spef   $::env(PORT_SLACK_SPEF)
set out    $::env(PORT_SLACK_OUT)
set sdc    $::env(PORT_SLACK_SDC)

switch -- $corner {
    SS      { set check setup; set delay max }
    FF      { set check hold;  set delay min }
    default { error "port slack: corner $corner is neither SS nor FF" }
}

file delete -force $out
read_stage $stage 1 $sdc $spef

# name, direction, port patterns
set groups {
    {host_inputs   in  {host_req_ready host_cpl_valid host_cpl_tag* host_cpl_data*}}
    {host_outputs  out {host_req_valid host_req_addr* host_req_tag* host_cpl_ready}}
    {div_sync      in  {div_sync}}
    {fch_ready     in  {fch_ready}}
    {fetch_outputs out {fch_valid fch_desc*}}
    {hint_inputs   in  {hint_valid hint_data*}}
    {ring_inputs   in  {ring_in_valid ring_in_data*}}
    {ring_outputs  out {ring_out_valid ring_out_data*}}
}

set lines {}
foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "port slack: group $name matches no port"
    }
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -slack_max 1e30]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -slack_max 1e30]
    }
    set worst ""
    foreach end $ends {
        if {[sta::PathEnd_is_unconstrained $end]} continue
        set slack [expr {[sta::PathEnd_slack $end] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "port slack: group $name has no constrained $check path"
    }
    lappend lines [format "%-14s %-5s %8.1f" $name $check $worst]
}

set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
