// =============================================================================
// txp_host_if.sv
// Host request queue and completion capture
// =============================================================================

module txp_host_if #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         half_edge_next,
  input  logic         sweep_busy,

  // Host request port
  output logic         host_req_valid,
  output logic [57:0]  host_req_addr,
  output logic [7:0]   host_req_tag,
  input  logic         host_req_ready,

  // Host completion port
  input  logic         host_cpl_valid,
  input  logic [7:0]   host_cpl_tag,
  input  logic [511:0] host_cpl_data,
  output logic         host_cpl_ready,

  // Requests from the poll scheduler
  input  logic         request_push,
  input  logic [7:0]   request_line,
  input  logic [51:0]  request_address,
  output logic         request_space,

  // Tag check in the poll scheduler
  output logic         check_valid,
  output logic [7:0]   check_line,
  input  logic         check_keep,
  input  logic         check_drop,

  // Slot arbiter
  output logic         beat_waiting,
  output logic [7:0]   beat_line,
  output logic [255:0] beat_index,
  output logic         beat_high_half,
  input  logic         beat_taken,
  input  logic         slot_hold,
  input  logic         hint_waiting_next
);

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic [7:0]  request_tag;
  logic [51:0] request_line_address;
  logic        request_accepted;
  logic        spare_valid;
  logic [7:0]  spare_line;
  logic [51:0] spare_address;

  assign request_accepted = request_valid & host_req_ready;
  assign request_space    = ~spare_valid;

  logic request_load;

  // The output register goes empty for one cycle after every transfer, which
  // holds the port to one request per two cycles. With eight lanes a line
  // takes two slots, so the port rests two more cycles to match.
  generate
    if (LANES == 8) begin : g_request_rest
      logic [1:0] rest;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          rest <= '0;
        end else if (request_accepted) begin
          rest <= 2'd2;
        end else if (rest != 2'd0) begin
          rest <= rest - 2'd1;
        end
      end

      assign request_load = ~request_valid & (rest == 2'd0);
    end else begin : g_request_whole
      assign request_load = ~request_valid;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid        <= 1'b0;
      request_tag          <= '0;
      request_line_address <= '0;
    end else if (request_accepted) begin
      request_valid        <= 1'b0;
      request_tag          <= '0;
      request_line_address <= '0;
    end else if (request_load && spare_valid) begin
      request_valid        <= 1'b1;
      request_tag          <= spare_line;
      request_line_address <= spare_address;
    end else if (request_load && request_push) begin
      request_valid        <= 1'b1;
      request_tag          <= request_line;
      request_line_address <= request_address;
    end
  end

  // The port is gated by the synchronized reset, so it goes quiet as soon as
  // the reset is asserted and not only at the next clock edge.
  assign host_req_valid = request_valid & port_reset_n;
  assign host_req_tag   = request_tag & {8{port_reset_n}};
  assign host_req_addr  = {request_line_address & {52{port_reset_n}}, 6'b0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~request_load & (spare_valid | request_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!request_load && request_push) begin
      spare_line    <= request_line;
      spare_address <= request_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion capture
  // ---------------------------------------------------------------------------

  logic       completion_ready;
  logic       beat_accepted;
  logic       beat_present;
  logic       beat_kept;
  logic       beat_final;
  logic       beat_release;
  logic [7:0] beat_tag;

  assign beat_accepted = host_cpl_valid & host_cpl_ready;

  // The payload loads whenever the ready register is high, so the 512-bit
  // input goes straight to flip-flops enabled by a register. Any beat still
  // held is handed to its slot on that same edge.
  always_ff @(posedge clk) begin
    if (completion_ready) begin
      beat_tag <= host_cpl_tag;
      for (int k = 0; k < 16; k++) begin
        beat_index[16*k +: 16] <= host_cpl_data[32*k +: 16];
      end
    end
  end

  assign check_line = beat_tag;
  assign beat_line  = beat_tag;

  // ---------------------------------------------------------------------------
  // Beat state
  // ---------------------------------------------------------------------------

  generate
    if (LANES == 8) begin : g_half
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          beat_high_half <= 1'b0;
        end else if (beat_taken) begin
          beat_high_half <= ~beat_high_half;
        end
      end
    end else begin : g_whole
      assign beat_high_half = 1'b0;
    end
  endgenerate

  assign beat_final   = (LANES == 16) | beat_high_half;
  assign beat_release = (beat_taken & beat_final) | check_drop;
  assign beat_waiting = beat_kept | check_keep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid  <= 1'b0;
      beat_present <= 1'b0;
      beat_kept    <= 1'b0;
    end else begin
      check_valid  <= beat_accepted;
      beat_present <= beat_accepted | (beat_present & ~beat_release);
      beat_kept    <= beat_waiting & ~(beat_taken & beat_final);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion ready
  // ---------------------------------------------------------------------------

  logic beat_blocks;
  logic ready_next;

  // Decided in the first cycle of a slot for the second, so a beat is only
  // accepted at a slot edge. A beat still held blocks the port unless it will
  // leave at that edge, which the slot arbiter guarantees when no hint waits.
  assign beat_blocks = beat_present & ~check_drop & (hint_waiting_next | ~beat_final);
  assign ready_next  = ~half_edge_next & ~sweep_busy & ~slot_hold & ~beat_blocks;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion_ready <= 1'b0;
    end else begin
      completion_ready <= ready_next;
    end
  end

  assign host_cpl_ready = completion_ready & port_reset_n;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_one_beat: assert property (@(posedge clk) disable iff (!reset_n)
    beat_accepted |-> !beat_present || beat_release);

  a_slot_edge: assert property (@(posedge clk) disable iff (!reset_n)
    beat_accepted |-> half_edge_next);

  a_taken_waits: assert property (@(posedge clk) disable iff (!reset_n)
    beat_taken |-> beat_waiting && half_edge_next);

  // A waiting beat gets the next slot unless a hint waits, which bounds the
  // table write to six core cycles after acceptance.
  a_beat_served: assert property (@(posedge clk) disable iff (!reset_n)
    beat_waiting && half_edge_next && !$past(hint_waiting_next) |-> beat_taken);

  generate
    if (LANES == 8) begin : g_latency_half
      a_beat_latency: assert property (@(posedge clk) disable iff (!reset_n)
        $past(check_keep, 2) && !$past(hint_waiting_next, 3) && !$past(hint_waiting_next)
          |-> beat_taken && beat_high_half);
    end else begin : g_latency_whole
      a_beat_latency: assert property (@(posedge clk) disable iff (!reset_n)
        $past(check_keep, 2) |-> $past(beat_taken, 2) || beat_taken);
    end
  endgenerate

endmodule
