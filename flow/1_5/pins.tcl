# ==============================================================================
# pins.tcl
# Block pins of 1.5 by interface edge
# ==============================================================================

# Sourced by flow/1_5/floorplan.tcl after the macros. The west edge is placed
# pin by pin, the other edges by range.

# ------------------------------------------------------------------------------
# West: completion data in lane order
# ------------------------------------------------------------------------------

# Completion slot k feeds lane k, and the lanes climb the channel from lane 0
# at the tier's foot. The 512 data pins are spread over the tier's height in
# slot order, on M4 tracks, which leaves every pin at least three tracks from
# the next.
set m4_pitch  0.048
set m4_offset 0.012
proc on_m4_track {y} {
    expr {$::m4_offset + round(($y - $::m4_offset) / $::m4_pitch) * $::m4_pitch}
}

set data_pins {}
for {set bit 0} {$bit < 512} {incr bit} {
    lappend data_pins "host_cpl_data\[$bit\]"
}
set step [expr {$wide_height / [llength $data_pins]}]
set y    [expr {$tier_y + $step / 2}]
foreach pin $data_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [on_m4_track $y]] -force_to_die_boundary
    set y [expr {$y + $step}]
}

# ------------------------------------------------------------------------------
# West: request and control pins
# ------------------------------------------------------------------------------

# The request queue, the completion handshake and div_sync take the west
# edge of the north band, beside the poll scheduler's rows.
set control_pins [list host_cpl_valid host_cpl_ready host_req_valid host_req_ready div_sync]
foreach {bus width} {host_cpl_tag 8 host_req_tag 8 host_req_addr 58} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend control_pins "$bus\[$bit\]"
    }
}
set bottom [expr {$tier_y + $wide_height + $halo}]
set step   [expr {($core_top - $bottom) / [llength $control_pins]}]
set y      [expr {$bottom + $step / 2}]
foreach pin $control_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [on_m4_track $y]] -force_to_die_boundary
    set y [expr {$y + $step}]
}

# ------------------------------------------------------------------------------
# South: clock, reset, test and fetch port
# ------------------------------------------------------------------------------

# clk_core enters under the channel, next to the three clock gates.
place_pin -pin_name clk_core -layer M5 -location [list $channel_mid 0] -force_to_die_boundary

set south_west [format "%.2f-%.2f" $core_left [expr {$last_x + $wide_width}]]
set south_east [format "%.2f-%.2f" $fetched_x $core_right]
set_io_pin_constraint -region bottom:$south_west -pin_names {rst_core_n test_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:$south_east -pin_names {fch_valid fch_ready fch_desc*}

# ------------------------------------------------------------------------------
# North and east: hints and ring
# ------------------------------------------------------------------------------

# The hint port stands over the strip above u_pend_act, and the ring pins on
# the east edge of the north band.
set hint_range [format "%.2f-%.2f" [expr {$sched0_x + $sched_width}] $sched1_x]
set ring_range [format "%.2f-%.2f" $bottom $core_top]
set_io_pin_constraint -region top:$hint_range   -pin_names {hint_valid hint_data*}
set_io_pin_constraint -region right:$ring_range -pin_names {ring_* clk_ring rst_ring_n}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
