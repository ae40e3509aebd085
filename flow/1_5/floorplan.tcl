# ==============================================================================
# floorplan.tcl
# Rectangle, six macros, grid, pins and scan swap of 1.5
# ==============================================================================

source flow/setup.tcl
source flow/1_4/setup.tcl

read_verilog $::env(NETLIST)
link_design kajaani_txp

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed from the drawing of specification section 17. The sum is kept as a
# report, so that a netlist that has outgrown the outline shows.
set die_width   140.616
set die_height  147.960
set core_margin 2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f%% of the rectangle of %.1f um2 (%.3f x %.3f um)" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}] \
    [expr {$die_width * $die_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
load_wire_models

# ------------------------------------------------------------------------------
# Areas without cells
# ------------------------------------------------------------------------------

# A hard placement blockage over the box, and the rows under it cut away, so
# that neither taps nor grid rails are left there.
proc keep_clear {x0 y0 x1 y1} {
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    lassign $box bx0 by0 bx1 by1
    odb::dbBlockage_create $::block {*}$box

    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1 ||
            [$row_box yMax] <= $by0 || [$row_box yMin] >= $by1} {
            continue
        }
        set site    [$row getSite]
        set pitch   [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set row_x0  [$row_box xMin]
        set row_x1  [$row_box xMax]
        set row_y   [$row_box yMin]
        odb::dbRow_destroy $row
        set left_sites  [expr {max(0, ($bx0 - $row_x0) / $pitch)}]
        set right_start [expr {$row_x0 + int(ceil(double($bx1 - $row_x0) / $pitch)) * $pitch}]
        set right_sites [expr {max(0, ($row_x1 - $right_start) / $pitch)}]
        if {$left_sites > 0} {
            odb::dbRow_create $::block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL \
                $left_sites $pitch
        }
        if {$right_sites > 0} {
            odb::dbRow_create $::block ${name}_east $site $right_start $row_y $orient HORIZONTAL \
                $right_sites $pitch
        }
    }
}

# ------------------------------------------------------------------------------
# Macros, taps, grid and pins
# ------------------------------------------------------------------------------

source flow/1_5/macros.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

source flow/pdn.tcl
source flow/1_5/pins.tcl

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

# The constraints are read only now, since the swap replaces the registers
# that the crossings name. FLOORPLAN_SDC names those of a later release.
set floorplan_sdc constraints_1_4/flow.sdc
if {[info exists ::env(FLOORPLAN_SDC)]} {
    set floorplan_sdc $::env(FLOORPLAN_SDC)
}
read_sdc $floorplan_sdc

write_stage 1_floorplan
write_db  $layout_dir/1_pins.odb
write_def $layout_dir/1_pins.def
