// =============================================================================
// scan_tb.sv
// Shift testbench for the stitched scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

  // Design ports, chain constants and flip-flop state, written per netlist
  `include "scan_bench.svh"

  localparam realtime HALF_PERIOD = 5ns;
  localparam int      WALK_START  = MAX_LENGTH + 8;
  localparam int      CYCLES      = WALK_START + CHAINS + MAX_LENGTH + 8;

  // ---------------------------------------------------------------------------
  // Clocks and shift mode
  // ---------------------------------------------------------------------------

  initial forever #HALF_PERIOD clk_core = ~clk_core;
  initial forever #HALF_PERIOD clk_ring = ~clk_ring;

  // Both resets stay asserted. No scan flip-flop has a reset pin, and holding
  // the reset synchronizers keeps the functional logic at known values.
  initial begin
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Alternating bits fill every chain, then a single one walks through it.
  // Phase and position differ by chain, so crossed chains show.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < WALK_START)
      return 1'((cycle + chain) % 2);
    return cycle == WALK_START + chain;
  endfunction

  bit                  history [CHAINS][CYCLES];
  bit [MAX_LENGTH-1:0] shifted [CHAINS];
  bit [MAX_LENGTH-1:0] known   [CHAINS];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int outputs            [CHAINS];
  int output_errors      [CHAINS];
  int unknown            [CHAINS];
  int first_output_error [CHAINS];
  int states             [CHAINS];
  int state_errors       [CHAINS];
  int first_state_error  [CHAINS];
  int first_state_cycle  [CHAINS];

  task automatic check_outputs(int edges);
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain] || edges < LENGTH[chain])
        continue;
      expected = history[chain][edges - LENGTH[chain]] ^ OUT_INVERT[chain];
      outputs[chain]++;
      if (scan_out[chain] !== expected) begin
        output_errors[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (first_output_error[chain] < 0)
          first_output_error[chain] = edges;
      end
    end
  endtask

  task automatic check_states(int edges);
    logic [MAX_LENGTH-1:0] difference;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain])
        continue;
      difference = chain_state[chain] ^ shifted[chain] ^ STATE_INVERT[chain];
      states[chain]++;
      if ((difference & known[chain]) === '0)
        continue;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (known[chain][position] && difference[position] !== 1'b0) begin
          state_errors[chain]++;
          if (first_state_error[chain] < 0) begin
            first_state_error[chain] = position;
            first_state_cycle[chain] = edges;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_output_error[chain] = -1;
      first_state_error[chain]  = -1;
      first_state_cycle[chain]  = -1;
    end

    // New bits go in while the clocks are low, and the chains are read on
    // the falling edge after each rising one.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = pattern(chain, cycle);
        scan_in[chain]        = history[chain][cycle];
        shifted[chain]        = (shifted[chain] << 1) | MAX_LENGTH'(history[chain][cycle]);
        if (cycle < LENGTH[chain])
          known[chain][cycle] = 1'b1;
      end
      @(posedge clk_core);
      @(negedge clk_core);
      check_outputs(cycle + 1);
      check_states(cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN RESULT chain=%0d outputs=%0d output_errors=%0d unknown=%0d first_output_error=%0d states=%0d state_errors=%0d first_state_error=%0d@%0d",
               chain, outputs[chain], output_errors[chain], unknown[chain], first_output_error[chain],
               states[chain], state_errors[chain], first_state_error[chain], first_state_cycle[chain]);
    $display("SCAN END cycles=%0d", CYCLES);
    $finish;
  end

endmodule
