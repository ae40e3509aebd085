# ==============================================================================
# ports.sdc
# Functional port budgets by interface
# ==============================================================================

# ------------------------------------------------------------------------------
# West: host read port and divider phase (clk_core)
# ------------------------------------------------------------------------------

set host_inputs  [matching ports {host_req_ready host_cpl_valid host_cpl_tag* host_cpl_data*}]
set host_outputs [matching ports {host_req_valid host_req_addr* host_req_tag* host_cpl_ready}]

set_input_delay  {*}$core_edge -max 550 $host_inputs
set_input_delay  {*}$core_edge -min 0   $host_inputs
set_output_delay {*}$core_edge -max 500 $host_outputs
set_output_delay {*}$core_edge -min 0   $host_outputs

set_input_delay  {*}$core_edge -max 500 [matching ports div_sync]
set_input_delay  {*}$core_edge -min 0   [matching ports div_sync]

# ------------------------------------------------------------------------------
# South: fetch port (clk_half)
# ------------------------------------------------------------------------------

set half_edge [at_mean_arrival clk_half]

set_input_delay  {*}$half_edge -max 1250 [matching ports fch_ready]
set_input_delay  {*}$half_edge -min 0    [matching ports fch_ready]
set_output_delay {*}$half_edge -max 1100 [matching ports {fch_valid fch_desc*}]
set_output_delay {*}$half_edge -min 0    [matching ports {fch_valid fch_desc*}]

# ------------------------------------------------------------------------------
# North: doorbell hints (clk_quarter)
# ------------------------------------------------------------------------------

set quarter_edge [at_mean_arrival clk_quarter]

set_input_delay {*}$quarter_edge -max 2500 [matching ports {hint_valid hint_data*}]
set_input_delay {*}$quarter_edge -min 0    [matching ports {hint_valid hint_data*}]

# ------------------------------------------------------------------------------
# East: register ring (clk_ring)
# ------------------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_edge -max 4000 [matching ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_edge -min 0    [matching ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_edge -max 4000 [matching ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0    [matching ports {ring_out_valid ring_out_data*}]
