// =============================================================================
// txp_fetch_sink.sv
// Descriptor fetch port sink with ready patterns
// =============================================================================

`timescale 1ns/1ps

module txp_fetch_sink (
  input  logic        clk_core,
  input  logic        checking,
  input  logic        half_edge,
  input  logic        core_reset_edge,
  input  logic        core_reset_now,
  input  logic        fch_valid,
  input  logic [45:0] fch_desc,
  output logic        fch_ready
);

  import txp_ref_pkg::*;

  // ===========================================================================
  // Settings and counts
  // ===========================================================================

  int  ready_percent = 100;
  bit  hold_low      = 0;
  bit  logging       = 0;
  bit  trace         = 0;

  longint half_cycles;
  longint accepted;
  longint last_accept_half;
  bit [45:0] log_desc  [$];
  longint    log_half  [$];

  bit        previous_valid;
  bit [45:0] previous_desc;
  bit        ready_for_edge;

  initial begin
    fch_ready        = 0;
    half_cycles      = 0;
    accepted         = 0;
    last_accept_half = 0;
    previous_valid   = 0;
    previous_desc    = '0;
    ready_for_edge   = 0;
  end

  // ===========================================================================
  // Monitor and ready
  // ===========================================================================

  // fch_ready may change until 1.25 ns after a clk_half edge, so junk is
  // driven in the first clk_core cycle and the real value in the second.
  always @(negedge clk_core) begin
    if (!checking) begin
      previous_valid = fch_valid;
      previous_desc  = fch_desc;
      fch_ready      = 0;
      ready_for_edge = 0;
    end else if (half_edge) begin
      half_cycles++;
      if (core_reset_edge) begin
        if (fch_valid)
          fail("fch_valid high at a clk_half edge in core reset");
      end else if (previous_valid && ready_for_edge) begin
        accepted++;
        last_accept_half = half_cycles;
        if (logging) begin
          log_desc.push_back(previous_desc);
          log_half.push_back(half_cycles);
        end
        if (trace)
          note($sformatf("descriptor %h of queue %s", previous_desc, queue_name(int'(previous_desc[11:0]))));
        model.descriptor(previous_desc);
      end else if (previous_valid && !core_reset_now && (!fch_valid || fch_desc != previous_desc)) begin
        fail($sformatf("descriptor %h withdrawn or changed before it was accepted", previous_desc));
      end
      previous_valid = fch_valid;
      previous_desc  = fch_desc;
      fch_ready      = rng.chance(50);
    end else begin
      if (!core_reset_now && (fch_valid != previous_valid || fch_desc != previous_desc))
        fail("fetch port changed between clk_half edges");
      ready_for_edge = !hold_low && rng.chance(ready_percent);
      fch_ready      = ready_for_edge;
    end
    if (checking && core_reset_now && fch_valid)
      fail("fch_valid high while the core reset is asserted");
    if (checking && !fch_valid && fch_desc != 0)
      fail($sformatf("fch_desc %h not zero while fch_valid is low", fch_desc));
  end

endmodule
