# ==============================================================================
# macros.tcl
# Placement of the six table macros of 1.5
# ==============================================================================

# Sourced by flow/1_5/floorplan.tcl with block, core_margin, die_width and
# die_height set. Places and reasons are those of specification section 17.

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
proc on_site_below {x} {
    expr {$::core_margin + floor(($x - $::core_margin) / $::site_width + 1e-6) * $::site_width}
}
proc on_row {y} {
    expr {$::core_margin + floor(($y - $::core_margin) / $::row_height + 1e-6) * $::row_height}
}

set halo         2.0
set core_left    $core_margin
set core_right   [expr {$die_width - $core_margin}]
set core_bottom  $core_margin
set core_top     [expr {$die_height - $core_margin}]

# ------------------------------------------------------------------------------
# Index tier
# ------------------------------------------------------------------------------

# One tier of 84 um macros above the south band. From the east edge: 
# u_ring_size with its pins facing west, u_fetched, the lane channel and
# u_last, whose pins face the channel. The host strip takes what is left at
# the west edge. u_ring_size's lane k read pins stand level with those of
# u_fetched, so its read data cross u_fetched straight to the lanes.
set south_band   11.61
set lane_channel 25.988
set wide_width   [macro_width u_last]
set wide_height  [macro_height u_last]
set size_width   [macro_width u_ring_size]

set tier_y    [on_row [expr {$core_bottom + $south_band}]]
set size_x    [on_site_below [expr {$core_right - $halo - $size_width}]]
set fetched_x [on_site_below [expr {$size_x - 2 * $halo - $wide_width}]]
set last_x    [on_site [expr {$fetched_x - $lane_channel - $wide_width}]]

place_macro -macro_name u_last.u_macro      -location [list $last_x $tier_y]    -orientation MY
place_macro -macro_name u_fetched.u_macro   -location [list $fetched_x $tier_y] -orientation R0
place_macro -macro_name u_ring_size.u_macro -location [list $size_x $tier_y]    -orientation R0

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------

# u_pend_act stands over the channel's north end, so that its data run down
# the channel to the lanes and cross no macro. The schedule pair flanks it
# with the pins facing away, u_sched0 toward the host request pins in the
# northwest region and u_sched1 toward the northeast region, where the poll
# scheduler takes the rows on both sides.
set band_y      [on_row [expr {$tier_y + $wide_height + 2 * $halo}]]
if {$band_y < $tier_y + $wide_height + 2 * $halo - 1e-6} {
    set band_y [expr {$band_y + $row_height}]
}
set pend_width  [macro_width u_pend_act]
set sched_width [macro_width u_sched0]
set channel_mid [expr {$last_x + $wide_width + $lane_channel / 2}]

set pend_x   [on_site [expr {$channel_mid - $pend_width / 2}]]
set sched0_x [on_site_below [expr {$pend_x - 2 * $halo - $sched_width}]]
set sched1_x [on_site [expr {$pend_x + $pend_width + 2 * $halo + $site_width / 2}]]

place_macro -macro_name u_pend_act.u_macro -location [list $pend_x $band_y]   -orientation R0
place_macro -macro_name u_sched0.u_macro   -location [list $sched0_x $band_y] -orientation R0
place_macro -macro_name u_sched1.u_macro   -location [list $sched1_x $band_y] -orientation MY

if {$band_y + [macro_height u_sched0] + $halo > $core_top + 1e-6} {
    error "floorplan: the schedules' halo passes the core top"
}

# ------------------------------------------------------------------------------
# Narrow strips
# ------------------------------------------------------------------------------

# Rows narrower than 14 um beside a macro get no taps, so those strips carry
# wires only: the gaps between u_fetched and u_ring_size, and between the
# macros of the north band, and the margins east of u_ring_size and above
# the schedules.
set fetched_east [expr {$fetched_x + $wide_width}]
set size_east    [expr {$size_x + $size_width}]
set tier_top     [expr {$tier_y + $wide_height}]
set band_top     [expr {$band_y + [macro_height u_sched0]}]
set pend_top     [expr {$band_y + [macro_height u_pend_act]}]
set narrow [list \
    $fetched_east $tier_y $size_x $tier_top \
    $size_east $tier_y $core_right $tier_top \
    [expr {$sched0_x + $sched_width}] $band_y $pend_x $pend_top \
    [expr {$pend_x + $pend_width}] $band_y $sched1_x $pend_top \
    $sched0_x $band_top [expr {$sched0_x + $sched_width}] $core_top \
    $sched1_x $band_top [expr {$sched1_x + $sched_width}] $core_top]
foreach {x0 y0 x1 y1} $narrow {
    if {$x1 - $x0 < 14.0 || $y1 - $y0 < 14.0} {
        keep_clear $x0 $y0 $x1 $y1
    }
}

puts [format "floorplan: tier at y %.2f, u_last x %.3f, u_fetched x %.3f, u_ring_size x %.3f, channel %.3f um" \
    $tier_y $last_x $fetched_x $size_x [expr {$fetched_x - $last_x - $wide_width}]]
puts [format "floorplan: band at y %.2f, u_sched0 x %.3f, u_pend_act x %.3f, u_sched1 x %.3f, host strip %.3f um" \
    $band_y $sched0_x $pend_x $sched1_x [expr {$last_x - $halo - $core_left}]]
