// =============================================================================
// four_state_tb.sv
// Control outputs known after reset, in four states
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic clk_core = 0;
  logic clk_ring = 0;

  always #0.625 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  logic         rst_core_n     = 1;
  logic         rst_ring_n     = 1;
  logic         div_sync       = 0;
  logic         host_req_ready = 1;
  logic         host_cpl_valid = 0;
  logic [7:0]   host_cpl_tag   = 0;
  logic [511:0] host_cpl_data  = '0;
  logic         fch_ready      = 1;
  logic         hint_valid     = 0;
  logic [63:0]  hint_data      = '0;
  logic         ring_in_valid  = 0;
  logic [31:0]  ring_in_data   = '0;

  logic         host_req_valid;
  logic [57:0]  host_req_addr;
  logic [7:0]   host_req_tag;
  logic         host_cpl_ready;
  logic         fch_valid;
  logic [45:0]  fch_desc;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  kajaani_txp dut (
    .host_req_valid (host_req_valid),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_ready (host_req_ready),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_tag   (host_cpl_tag),
    .host_cpl_data  (host_cpl_data),
    .host_cpl_ready (host_cpl_ready),
    .div_sync       (div_sync),
    .fch_valid      (fch_valid),
    .fch_desc       (fch_desc),
    .fch_ready      (fch_ready),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .hint_valid     (hint_valid),
    .hint_data      (hint_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n)
  );

  // ===========================================================================
  // div_sync marks every fourth clk_core edge
  // ===========================================================================

  int core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    div_sync   <= core_cycle % 4 == 3;
  end

  // ===========================================================================
  // Check
  // ===========================================================================

  // The outputs are gated by the synchronized resets, which assert at once,
  // so they must be known from the first cycle on.
  int unknown_cycles = 0;
  int ring_frames    = 0;

  always @(negedge clk_ring)
    if (ring_out_valid === 1'b1)
      ring_frames++;

  always @(negedge clk_core) begin
    if (core_cycle > 2 && $isunknown({host_req_valid, host_cpl_ready, fch_valid, ring_out_valid, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $error("cycle %0d: control output unknown: host_req_valid %b host_cpl_ready %b fch_valid %b ring_out_valid %b scan_out %b",
               core_cycle, host_req_valid, host_cpl_ready, fch_valid, ring_out_valid, scan_out);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic send_frame(logic [31:0] frame);
    @(negedge clk_ring);
    ring_in_valid = 1;
    ring_in_data  = frame;
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = '0;
  endtask

  // Both resets fall just after time zero, so that the synchronizers see an edge
  initial begin
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
    #100;
    rst_ring_n = 1;
    rst_core_n = 1;

    // Past the initialization sweep, then a forwarded frame and a read of ID
    repeat (400)
      @(negedge clk_core);
    send_frame({2'd0, 2'd2, 1'b0, 3'd0, 8'h01, 16'h1234});
    send_frame({2'd1, 2'd0, 1'b0, 3'd0, 8'h00, 16'h0000});
    repeat (400)
      @(negedge clk_core);

    // Both resets again, at the minimum length
    rst_core_n = 0;
    rst_ring_n = 0;
    #80;
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (400)
      @(negedge clk_core);

    // The forwarded frame and the reply show that the design ran at all
    if (ring_frames < 2)
      $error("only %0d frames left the ring port", ring_frames);
    if (unknown_cycles == 0 && ring_frames >= 2)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output, %0d ring frames", unknown_cycles, ring_frames);
    $finish;
  end

endmodule
