# ==============================================================================
# crossings.sdc
# Asynchronous crossings of release 1.7
# ==============================================================================

# Every bound here holds a crossing to one clk_core period, so that a held
# value settles long before the synchronized control that qualifies it. Hold
# is not checked on these paths because the two clocks have no fixed phase.

set max_crossing 1250

# ------------------------------------------------------------------------------
# Ring to core handshake
# ------------------------------------------------------------------------------

# Request into its two-stage synchronizer
set request_flop  [matching cells {u_ring_node.request$*}]
set request_first [matching pins u_cfg.u_request_sync.first_stage*/D]
set_max_delay $max_crossing -ignore_clock_latency -from $request_flop -to $request_first
set_false_path -hold -from $request_flop -to $request_first

# Held access, stable from the request until the acknowledge is seen
set access_hold [matching cells u_ring_node.access_hold*]
set_max_delay $max_crossing -ignore_clock_latency -from $access_hold -to [get_clocks clk_core]
set_false_path -hold -from $access_hold -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Core to ring handshake
# ------------------------------------------------------------------------------

# Acknowledge into its two-stage synchronizer
set acknowledge_flop  [matching cells {u_cfg.acknowledge$*}]
set acknowledge_first [matching pins u_ring_node.u_acknowledge_sync.first_stage*/D]
set_max_delay $max_crossing -ignore_clock_latency -from $acknowledge_flop -to $acknowledge_first
set_false_path -hold -from $acknowledge_flop -to $acknowledge_first

# Read data, loaded only with the acknowledge and held until the request falls
set read_hold [matching cells u_cfg.read_hold*]
set_max_delay $max_crossing -ignore_clock_latency -from $read_hold -to [get_clocks clk_ring]
set_false_path -hold -from $read_hold -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# Core reset, asserted straight into its synchronizers and released through
# them. The ring node's core-state synchronizer is cleared from rst_core_n
# itself, so it belongs here and the core reset state no longer crosses to
# clk_ring as data.
set core_reset_sync [matching cells {
    u_clkrst.u_core_reset_sync.*_stage*
    u_clkrst.u_host_port_reset_sync.*_stage*
    u_clkrst.u_fetch_port_reset_sync.*_stage*
    u_ring_node.u_core_state_sync.*_stage*
}]
set_max_delay $max_crossing -ignore_clock_latency -from [matching ports rst_core_n] -to $core_reset_sync
set_false_path -hold -from [matching ports rst_core_n] -to $core_reset_sync

# Ring reset, asserted straight into its synchronizer and released through it
set ring_reset_sync [matching cells u_clkrst.u_ring_reset_sync.*_stage*]
set_max_delay $max_crossing -ignore_clock_latency -from [matching ports rst_ring_n] -to $ring_reset_sync
set_false_path -hold -from [matching ports rst_ring_n] -to $ring_reset_sync
