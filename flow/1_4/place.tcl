# ==============================================================================
# place.tcl
# Placement, scan stitch, spare cells and setup repair of 1.4
# ==============================================================================

source flow/1_4/session.tcl
read_stage 1_pins

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ring node region
# ------------------------------------------------------------------------------

# Left free, the placer drew the ring node's registers from the east edge to
# the channel and the host strip, and the clk_ring tree grew a level, 58 ps
# of insertion delay over 1.1's at SS (first 1.4 layout). The chip balances
# clk_ring to 1.1's figures, so its registers are held in the east strip
# above u_pend_act, beside the ring pins, as in every earlier release.
set ring_box [lmap value $::env(RING_NODE_REGION) { ord::microns_to_dbu $value }]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$ring_box
set group [odb::dbGroup_create $region ring_node]
foreach inst [$block getInsts] {
    if {[regexp {^u_ring_node\.|^u_clkrst\.u_ring_reset_sync\.} [$inst getName]]} {
        $group addInst $inst
    }
}
puts "ring node region: [llength [$group getInsts]] cells in $::env(RING_NODE_REGION)"

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

set place_density 0.60

buffer_ports -inputs -outputs
source flow/1_4/scan_stitch.tcl
file copy -force $layout_dir/scan_chains.txt $layout_dir/scan_chains_placed.txt
global_placement -density $place_density -incremental

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The groups go in after global placement, so that each spare flip-flop
# joins the clock of its neighbours before the tree is built.
if {![info exists ::env(SPARES_OFF)]} {
    source flow/1_4/spares.tcl
    insert_spares $layout_dir/spares.txt
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

use_parasitics placement
repair_design
repair_timing -setup -skip_pin_swap
if {$::env(RECOVERY_MARGIN_PLACE) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_MARGIN_PLACE)
    repair_design
}
buffer_bare_inputs

# Clock gates side by side above the clk_core pin, west of the index group
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set gate_x  [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}]
set gate_y  [[$block getCoreArea] yMin]
set gates {}
foreach gate {u_core_gate u_half_gate u_quarter_gate} {
    set inst [$block findInst u_clkrst.$gate.u_cell]
    $inst setLocation $gate_x $gate_y
    lappend gates $inst
    incr gate_x [ord::microns_to_dbu 2.0]
}

detailed_placement
foreach inst $gates {
    $inst setPlacementStatus FIRM
}
optimize_mirroring

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "place: the constraints leave endpoints, registers or generated clocks untimed"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: the $net grid is not connected"
    }
}
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    error "place: [llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}

use_parasitics placement
report_stage 2_place
write_stage 2_place
