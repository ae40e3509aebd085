# ==============================================================================
# boundary.sdc
# Port drivers, loads and test port budgets
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# South: test ports (clk_core, chain 15 on clk_ring)
# ------------------------------------------------------------------------------

set core_edge   [at_mean_arrival clk_core]
set test_inputs [matching ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [matching ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 550 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# Chain 15 holds the clk_ring flip-flops, so its ports are timed on clk_ring.
set ring_scan_edge [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_scan_edge -max 550 [matching ports {scan_in[15]}]
set_input_delay  {*}$ring_scan_edge -min 0   [matching ports {scan_in[15]}]
set_output_delay {*}$ring_scan_edge -max 500 [matching ports {scan_out[15]}]
set_output_delay {*}$ring_scan_edge -min 0   [matching ports {scan_out[15]}]
