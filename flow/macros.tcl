# ==============================================================================
# macros.tcl
# Placement of the eight table macros
# ==============================================================================

# Sourced by floorplan.tcl with block, core_margin, tier_height, die_width,
# die_height, notch_x and notch_y set.

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [regsub {\.u_macro$} [$inst getName] ""] $inst
    }
}
foreach name {u_sched0 u_sched1 u_last_lo u_last_hi u_fetched_lo u_fetched_hi u_ring_size u_pend_act} {
    if {![dict exists $macros $name]} {
        error "floorplan: no macro $name.u_macro in the netlist"
    }
}

proc macro_width {name} {
    ord::dbu_to_microns [[[dict get $::macros $name] getMaster] getWidth]
}
proc macro_height {name} {
    ord::dbu_to_microns [[[dict get $::macros $name] getMaster] getHeight]
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# The host strip holds the request queue and completion capture at the west
# edge, and the spine between the index columns holds the lanes and the
# hand-off records. A strip of rows beside a macro must be 14 um wide or more,
# because narrower rows get no taps.
set host_strip   15.0
set column_width [macro_width u_last_lo]
set channel      2.0

set core_left   $core_margin
set core_bottom $core_margin
set core_top    [expr {$die_height - $core_margin}]

# The spine takes what the west half leaves, up to 24 um. Below 14 um it
# takes room from the host strip, which then carries wires only.
set west_room   [expr {$notch_x - $core_margin - $core_left - 3 * $column_width - $channel}]
set spine_width [expr {min(24.0, $west_room - $host_strip)}]
if {$spine_width < 14.0} {
    set spine_width 14.0
    set host_strip  [expr {$west_room - $spine_width}]
}
if {$host_strip < 0.0} {
    error [format "floorplan: the west half is %.1f um short of the north tier" [expr {-$host_strip}]]
}

set last_x    [expr {$core_left + $host_strip}]
set fetched_x [expr {$last_x + $column_width + $spine_width}]
set size_x    [expr {$fetched_x + $column_width + $channel}]
set sched_x   [expr {$fetched_x + $column_width + $channel}]
set south_y   $core_bottom
set north_y   [expr {$core_bottom + floor(($core_top - $tier_height - $core_bottom) / 0.54) * 0.54}]

puts [format "floorplan: host strip %.1f um, spine %.1f um, %.1f um east of the schedules" \
    $host_strip $spine_width [expr {$west_room - $host_strip - $spine_width}]]

# ------------------------------------------------------------------------------
# Index group
# ------------------------------------------------------------------------------

# Pins face the spine, low halves stand south and high halves north, and every
# clock pin ends up next to the middle of the spine.
place_macro -macro_name u_last_lo.u_macro    -location [list $last_x $south_y]    -orientation MY
place_macro -macro_name u_last_hi.u_macro    -location [list $last_x $north_y]    -orientation R180
place_macro -macro_name u_fetched_lo.u_macro -location [list $fetched_x $south_y] -orientation R0
place_macro -macro_name u_fetched_hi.u_macro -location [list $fetched_x $north_y] -orientation MX

# u_pend_act stands in the middle of the spine, in the band between the tiers.
set pend_x [expr {$last_x + $column_width + ($spine_width - [macro_width u_pend_act]) / 2}]
set pend_y [expr {$core_bottom + round((($die_height - [macro_height u_pend_act]) / 2 - $core_bottom) / 0.54) * 0.54}]
place_macro -macro_name u_pend_act.u_macro -location [list $pend_x $pend_y] -orientation R0

# u_ring_size faces u_fetched_lo across the channel, flipped so that its read
# pins, and the high lanes' among them, stand at its north end.
place_macro -macro_name u_ring_size.u_macro -location [list $size_x $south_y] -orientation MX

# ------------------------------------------------------------------------------
# Schedules
# ------------------------------------------------------------------------------

# The schedule pair stands east of u_fetched_hi with its pins facing east. The
# poll scheduler sits below it in the band between the tiers and beside the
# notch.
# A gap of two rows between the pair leaves room to reach the pins at their
# shared edge, where the router left a spacing fault when they abutted.
set sched_height [macro_height u_sched0]
set sched_gap    0.54
place_macro -macro_name u_sched0.u_macro \
    -location [list $sched_x [expr {$north_y - $sched_gap}]] -orientation MY
place_macro -macro_name u_sched1.u_macro \
    -location [list $sched_x [expr {$north_y + $sched_height}]] -orientation MY

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The channels between macros carry wires only, and so does a strip beside
# the notch too narrow for taps, so their rows are blocked.
set sched_east [expr {$sched_x + [macro_width u_sched0]}]
set channels [list \
    [expr {$fetched_x + $column_width}] $south_y $size_x [expr {$south_y + $tier_height}] \
    [expr {$fetched_x + $column_width}] $north_y $sched_x $core_top]
if {$notch_x - $core_margin - $sched_east < 14.0} {
    lappend channels $sched_east $north_y $notch_x $core_top
}
if {$host_strip < 14.0} {
    lappend channels $core_left $south_y $last_x $core_top
}
foreach {x0 y0 x1 y1} $channels {
    keep_clear $x0 $y0 $x1 $y1
}
