# ==============================================================================
# clocks.sdc
# Clocks of kajaani_txp for every mode
# ==============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The mode
# file sets core_period and ring_period, and shift_mode to 1 in shift.

# ------------------------------------------------------------------------------
# Queries that must match
# ------------------------------------------------------------------------------

# A pattern that matches nothing stops the run, so a renamed port or register
# can never drop a constraint quietly.
proc matching {kind patterns} {
    set objects {}
    foreach pattern $patterns {
        set found [get_$kind -quiet $pattern]
        if {[llength $found] == 0} {
            error "constraints: no $kind matches $pattern"
        }
        lappend objects {*}$found
    }
    return $objects
}

# ------------------------------------------------------------------------------
# clk_core and its gates
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [matching ports clk_core]

set half_gate    [matching pins u_clkrst.u_half_gate.u_cell/GCLK]
set quarter_gate [matching pins u_clkrst.u_quarter_gate.u_cell/GCLK]

# The divided clocks are defined on the gate outputs, one clock a gate. Each
# rises with a clk_core edge and is high for half a clk_core period. In shift
# the gates pass every clk_core edge.
if {$shift_mode} {
    create_generated_clock -name clk_half -source [matching ports clk_core] \
        -divide_by 1 $half_gate
    create_generated_clock -name clk_quarter -source [matching ports clk_core] \
        -divide_by 1 $quarter_gate
} else {
    create_generated_clock -name clk_half -source [matching ports clk_core] \
        -edges {1 2 5} $half_gate
    create_generated_clock -name clk_quarter -source [matching ports clk_core] \
        -edges {1 2 9} $quarter_gate
}

# ------------------------------------------------------------------------------
# clk_ring
# ------------------------------------------------------------------------------

create_clock -name clk_ring -period $ring_period [matching ports clk_ring]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakerams have a typical view only, so their own delays carry 10%.
set fakerams [matching lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late  1.10 -cell_delay $fakerams

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
