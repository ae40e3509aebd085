// =============================================================================
// txp_clkrst.sv
// Divider gates, div_sync check and reset synchronizers
// =============================================================================

module txp_clkrst (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       div_sync,
  input  logic       mismatch_clear,
  output logic       clk_core_gated,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       core_reset_n,
  output logic       host_port_reset_n,
  output logic       fetch_port_reset_n,
  output logic       ring_reset_n,
  output logic [1:0] phase,
  output logic       div_sync_mismatch
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic       half_enable;
  logic       quarter_enable;
  logic [1:0] phase_next;
  logic       rephase;

  // Each gate passes the edge at which the phase becomes even (clk_half) or
  // 0 (clk_quarter). Taking the enables from the next phase, and not from the
  // phase alone, keeps a re-phase in reset from passing an edge out of step.
  assign half_enable    = ~phase_next[0];
  assign quarter_enable = (phase_next == 2'd0);

  // The core gate is always enabled. It only matches the divided branches'
  // insertion delay and must be kept through synthesis.
  txp_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_core_gated)
  );

  txp_clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  txp_clock_gate u_quarter_gate (
    .clk         (clk_core),
    .enable      (quarter_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_quarter)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  txp_reset_sync u_core_reset_sync (
    .clk        (clk_core_gated),
    .rst_n      (rst_core_n),
    .sync_rst_n (core_reset_n)
  );

  // The port gates take their own synchronizers, so the output paths start
  // at a flop with a light load and not at the core's reset tree. The fetch
  // port's synchronizer runs on clk_half to time its gate against that clock.
  // Both release no earlier than the core reset, when every gated register
  // is still zero.
  txp_reset_sync u_host_port_reset_sync (
    .clk        (clk_core_gated),
    .rst_n      (rst_core_n),
    .sync_rst_n (host_port_reset_n)
  );

  txp_reset_sync u_fetch_port_reset_sync (
    .clk        (clk_half),
    .rst_n      (rst_core_n),
    .sync_rst_n (fetch_port_reset_n)
  );

  txp_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .sync_rst_n (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Phase counter
  // ---------------------------------------------------------------------------

  logic div_sync_sample;

  // A div_sync sampled high at edge E loads phase 1 at E+1, as if the phase
  // had become 0 at E.
  assign rephase    = ~core_reset_n & div_sync_sample;
  assign phase_next = rephase ? 2'd1 : phase + 2'd1;

  // The counter and the div_sync sample have no reset, because the divided
  // clocks must keep running through a core reset to reset their registers.
  always_ff @(posedge clk_core_gated) begin
    div_sync_sample <= div_sync;
    phase           <= phase_next;
  end

  // ---------------------------------------------------------------------------
  // Phase check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core_gated) begin
    if (!core_reset_n) begin
      div_sync_mismatch <= 1'b0;
    end else if (div_sync_sample && phase != 2'd0) begin
      div_sync_mismatch <= 1'b1;
    end else if (mismatch_clear) begin
      div_sync_mismatch <= 1'b0;
    end
  end

endmodule
