# ==============================================================================
# place.tcl
# Global placement, scan stitch and detailed placement
# ==============================================================================

source flow/setup.tcl
read_stage 1_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The density is the share of the free rows that cells may fill locally.
set place_density 0.60

buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# The chains add one net to every flip-flop, so the cells settle again.
global_placement -density $place_density -incremental

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# The scan enable and the long nets get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
buffer_bare_inputs

# The three clock gates go side by side above the clk_core pin, under the
# spine, so that the root reaches them alike. The legalizer then puts them on
# the nearest free sites, and they stay fixed from there on.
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
# Stage checks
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

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 2_place

write_stage 2_place
