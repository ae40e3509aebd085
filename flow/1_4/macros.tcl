# ==============================================================================
# macros.tcl
# Placement of the six table macros of 1.4
# ==============================================================================

# Sourced by flow/1_4/floorplan.tcl with block, core_margin, die_width,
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
foreach name {u_sched0 u_sched1 u_last u_fetched u_ring_size u_pend_act} {
    if {![dict exists $macros $name]} {
        error "floorplan: no macro $name.u_macro in the netlist"
    }
}
if {[dict size $macros] != 6} {
    error "floorplan: [dict size $macros] macros in the netlist, six expected"
}

proc macro_width {name} {
    ord::dbu_to_microns [[[dict get $::macros $name] getMaster] getWidth]
}
proc macro_height {name} {
    ord::dbu_to_microns [[[dict get $::macros $name] getMaster] getHeight]
}

# Places snap to the sites and rows of the core.
set site_width 0.054
set row_height 0.27
proc on_site {x} {
    expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width}
}
proc on_row {y} {
    expr {$::core_margin + floor(($y - $::core_margin) / $::row_height) * $::row_height}
}

# ------------------------------------------------------------------------------
# Index group
# ------------------------------------------------------------------------------

# u_last and u_fetched stand in the south arm with their pin edges facing
# across the lane channel. The group starts east of the clk_core pin, so that
# the root gates keep their place above it, and its top meets the notch, which
# leaves a band along the south edge for the fetch port and the gates.
set halo          2.0
set group_west    40.0
set lane_channel  26.0
set wide_width    [macro_width u_last]
set wide_height   [macro_height u_last]
set notch_edge    [expr {$notch_y - $core_margin}]

set index_y   [on_row [expr {$notch_edge - $wide_height}]]
set last_x    [on_site $group_west]
set fetched_x [on_site [expr {$last_x + $wide_width + $lane_channel}]]

place_macro -macro_name u_last.u_macro    -location [list $last_x $index_y]    -orientation MY
place_macro -macro_name u_fetched.u_macro -location [list $fetched_x $index_y] -orientation R0

# u_ring_size stands on u_last in the west arm, its pin edge in line with the
# channel's west side and its read pins at its south end, next to the lanes.
set size_width [macro_width u_ring_size]
set size_x     [on_site [expr {$last_x + $wide_width - $size_width}]]
set size_y     [on_row [expr {$index_y + $wide_height + 2 * $halo + $row_height}]]
place_macro -macro_name u_ring_size.u_macro -location [list $size_x $size_y] -orientation MY

# ------------------------------------------------------------------------------
# Schedules and pending bits
# ------------------------------------------------------------------------------

# The schedule pair stands west of u_ring_size with its pins facing the host
# strip, where the poll scheduler's line state and the request queue meet the
# host request pins. A gap of two rows between the pair leaves room at their
# shared edge.
set sched_height [macro_height u_sched0]
set sched_x      [on_site [expr {$size_x - 2 * $halo - [macro_width u_sched0]}]]
place_macro -macro_name u_sched0.u_macro -location [list $sched_x $size_y] -orientation R0
place_macro -macro_name u_sched1.u_macro \
    -location [list $sched_x [expr {$size_y + $sched_height + 2 * $row_height}]] -orientation R0

# u_pend_act stands east of u_fetched, its pins facing it, and its data cross
# u_fetched above M4 to the lanes.
set pend_x [on_site [expr {$fetched_x + $wide_width + 2 * $halo}]]
set pend_y [on_row [expr {$index_y + ($wide_height - [macro_height u_pend_act]) / 2}]]
place_macro -macro_name u_pend_act.u_macro -location [list $pend_x $pend_y] -orientation R0

# ------------------------------------------------------------------------------
# Host wire strip
# ------------------------------------------------------------------------------

# The abstract of 1.1 has its rows from x = 10.692 um, where the host strip of
# 1.0 ended, and sign-off holds the core to that box. The strip keeps no rows
# and carries the host port's wires.
set host_strip_east 10.692
keep_clear $core_margin $core_margin $host_strip_east [expr {$die_height - $core_margin}]

# ------------------------------------------------------------------------------
# Narrow strips
# ------------------------------------------------------------------------------

# Rows narrower than 14 um beside a macro get no taps, so those strips carry
# wires only.
set core_right [expr {$die_width - $core_margin}]
set pend_east  [expr {$pend_x + [macro_width u_pend_act]}]
set size_east  [expr {$size_x + $size_width}]
set pend_top   [expr {$pend_y + [macro_height u_pend_act]}]
set narrow [list \
    $pend_east $pend_y $core_right $pend_top \
    [expr {$fetched_x + $wide_width}] $pend_y $pend_x $pend_top \
    $size_east $size_y [expr {$notch_x - $core_margin}] [expr {$size_y + $wide_height}]]
foreach {x0 y0 x1 y1} $narrow {
    if {$x1 - $x0 < 14.0} {
        keep_clear $x0 $y0 $x1 $y1
    }
}

# The pin placer of 1.0 (flow/pins.tcl) reads the spine of that plan. Its
# pins are replaced by those of the released abstract in the next stage.
set core_left    $core_margin
set core_bottom  $core_margin
set core_top     [expr {$die_height - $core_margin}]
set column_width $wide_width
set spine_width  $lane_channel

puts [format "floorplan: index group at y %.2f, u_last x %.3f, u_fetched x %.3f, channel %.3f um" \
    $index_y $last_x $fetched_x [expr {$fetched_x - $last_x - $wide_width}]]
puts [format "floorplan: u_ring_size (%.3f, %.2f), schedules x %.3f, u_pend_act (%.3f, %.2f)" \
    $size_x $size_y $sched_x $pend_x $pend_y]
