// =============================================================================
// txp_hint_driver.sv
// Doorbell hint driver on clk_quarter timing
// =============================================================================

`timescale 1ns/1ps

module txp_hint_driver (
  input  logic        clk_core,
  input  logic        checking,
  input  logic        quarter_edge,
  input  logic        core_reset_edge,
  output logic        hint_valid,
  output logic [63:0] hint_data
);

  import txp_ref_pkg::*;

  // ===========================================================================
  // Hints waiting to be sent
  // ===========================================================================

  bit [13:0] queue_of [$];
  bit [15:0] index_of [$];

  bit        driving;
  bit [13:0] driving_queue;
  bit [15:0] driving_index;
  bit        settle_cycle;
  longint    sent;

  initial begin
    hint_valid   = 0;
    hint_data    = '0;
    driving      = 0;
    settle_cycle = 0;
    sent         = 0;
  end

  function automatic void send(bit [13:0] global_queue, bit [15:0] index);
    queue_of.push_back(global_queue);
    index_of.push_back(index);
  endfunction

  function automatic bit idle();
    return queue_of.size() == 0 && !driving;
  endfunction

  function automatic bit holds(int queue);
    if (driving && int'(driving_queue[11:0]) == queue)
      return 1;
    foreach (queue_of[position])
      if (int'(queue_of[position][11:0]) == queue)
        return 1;
    return 0;
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  // A hint launched at a clk_quarter edge may settle until 2.5 ns later, so
  // the first two clk_core cycles of a clk_quarter cycle carry junk.
  always @(negedge clk_core) begin
    if (quarter_edge) begin
      if (driving && checking) begin
        sent++;
        if (driving_queue[13:12] == model.engine && !core_reset_edge && !model.core_in_reset &&
            core_cycle > model.core_reset_end + SWEEP_CYCLES - 8)
          model.present(int'(driving_queue[11:0]), driving_index, model.sweep_surely_over());
      end
      driving      = 0;
      settle_cycle = 1;
      hint_valid   = rng.chance(50);
      hint_data    = rng.next();
    end else if (settle_cycle) begin
      settle_cycle = 0;
      hint_valid   = rng.chance(50);
      hint_data    = rng.next();
    end else if (!driving) begin
      driving = queue_of.size() > 0;
      if (driving) begin
        driving_queue = queue_of.pop_front();
        driving_index = index_of.pop_front();
      end
      hint_valid = driving;
      hint_data  = rng.next();
      if (driving)
        hint_data[29:0] = {driving_queue, driving_index};
    end
  end

endmodule
