# ==============================================================================
# pins.tcl
# Block pins by interface edge
# ==============================================================================

# Sourced by floorplan.tcl after the macros. The west edge is placed pin by
# pin, the other edges by region.

# ------------------------------------------------------------------------------
# West: host port, in lane order
# ------------------------------------------------------------------------------

# Completion slot k feeds lane k. Slots 0 to 7 meet the low-half lanes in the
# south tier, and slots 15 down to 8 the high-half lanes in the north tier,
# whose macros are flipped. Request and control pins take the middle.
proc slot_pins {slot} {
    set pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend pins "host_cpl_data\[[expr {32 * $slot + $bit}]\]"
    }
    return $pins
}

set south_pins {}
for {set slot 0} {$slot < 8} {incr slot} {
    lappend south_pins {*}[slot_pins $slot]
}
set north_pins {}
for {set slot 15} {$slot >= 8} {incr slot -1} {
    lappend north_pins {*}[slot_pins $slot]
}
set middle_pins [list host_cpl_valid host_cpl_ready host_req_valid host_req_ready div_sync]
foreach {bus width} {host_cpl_tag 8 host_req_tag 8 host_req_addr 58} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend middle_pins "$bus\[$bit\]"
    }
}

# Each group is spread evenly over its stretch of the edge.
proc place_west {pins bottom top} {
    set step [expr {($top - $bottom) / [llength $pins]}]
    set y [expr {$bottom + $step / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

set tier_top    [expr {$core_bottom + $tier_height}]
set tier_bottom [expr {$core_top - $tier_height}]
place_west $south_pins  $core_bottom $tier_top
place_west $middle_pins $tier_top    $tier_bottom
place_west $north_pins  $tier_bottom $core_top

# ------------------------------------------------------------------------------
# South: clock, reset, test and fetch port
# ------------------------------------------------------------------------------

# clk_core enters under the spine, next to the three clock gates.
set spine_middle [expr {$last_x + $column_width + $spine_width / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $spine_middle 0] -force_to_die_boundary

set west_half [format "%.2f-%.2f" $core_left [expr {$notch_x - $core_margin}]]
set east_half [format "%.2f-%.2f" $notch_x [expr {$die_width - $core_margin}]]
set_io_pin_constraint -region bottom:$west_half \
    -pin_names {rst_core_n test_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:$east_half -pin_names {fch_valid fch_ready fch_desc*}

# ------------------------------------------------------------------------------
# North and east: hints and ring
# ------------------------------------------------------------------------------

# Both stop short of the notch.
set south_half [format "%.2f-%.2f" $core_bottom [expr {$notch_y - $core_margin}]]
set_io_pin_constraint -region top:$west_half    -pin_names {hint_valid hint_data*}
set_io_pin_constraint -region right:$south_half -pin_names {ring_* clk_ring rst_ring_n}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
