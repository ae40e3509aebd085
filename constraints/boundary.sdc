# ==============================================================================
# boundary.sdc
# Port drivers, loads and test port budgets
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# South: test ports (clk_core)
# ------------------------------------------------------------------------------

set core_edge   [at_mean_arrival clk_core]
set test_inputs [matching ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$core_edge -max 550 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 500 [matching ports scan_out*]
set_output_delay {*}$core_edge -min 0   [matching ports scan_out*]
