// =============================================================================
// txp_ring_node.sv
// Register ring node and request side of the handshake
// =============================================================================

module txp_ring_node (
  input  logic        clk,
  input  logic        reset_n,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Handshake with the core side
  input  logic        core_reset_n,
  input  logic        acknowledge,
  input  logic [15:0] read_hold,
  output logic        request,
  output logic [24:0] access_hold
);

  localparam logic [1:0] OP_READ_REPLY = 2'd2;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic acknowledge_synced;
  logic core_running;

  txp_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  txp_sync u_core_state_sync (
    .clk      (clk),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  logic [1:0]  frame_op;
  logic [1:0]  frame_hop;
  logic        frame_ack;
  logic        frame_for_node;
  logic        handshake_idle;
  logic        take;
  logic [31:0] forwarded;

  logic        reply_pending;
  logic        reply_ack;
  logic [15:0] reply_data;

  assign frame_op  = ring_in_data[31:30];
  assign frame_hop = ring_in_data[29:28];
  assign frame_ack = ring_in_data[27];

  // Only writes and reads with hop count 0 and no acknowledge stop here.
  assign frame_for_node = ring_in_valid & ~frame_op[1] & (frame_hop == 2'd0) & ~frame_ack;
  assign handshake_idle = ~request & ~acknowledge_synced & ~reply_pending;
  assign take           = frame_for_node & handshake_idle & core_running;

  assign forwarded = {frame_op, frame_hop - 2'd1, frame_ack | take, ring_in_data[26:0]};

  // ---------------------------------------------------------------------------
  // Forwarding and reply insertion
  // ---------------------------------------------------------------------------

  logic        reply_insert;
  logic        out_valid;
  logic [31:0] out_data;

  assign reply_insert = reply_pending & ~ring_in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (ring_in_valid) begin
      out_valid <= 1'b1;
      out_data  <= forwarded;
    end else if (reply_pending) begin
      out_valid <= 1'b1;
      out_data  <= {OP_READ_REPLY, 2'd0, reply_ack, 3'b0, access_hold[23:16], reply_data};
    end else begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end
  end

  // The ring output is gated by the synchronized reset, so it goes quiet as
  // soon as the reset is asserted and not only at the next clock edge.
  assign ring_out_valid = out_valid & reset_n;
  assign ring_out_data  = out_data & {32{reset_n}};

  // ---------------------------------------------------------------------------
  // Request side of the handshake
  // ---------------------------------------------------------------------------

  logic complete;
  logic abandon;

  // The acknowledge wins over a core reset seen in the same cycle, because
  // the read data was loaded with the acknowledge and has no reset.
  assign complete = request & acknowledge_synced;
  assign abandon  = request & ~acknowledge_synced & ~core_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (complete || abandon) begin
      request <= 1'b0;
    end
  end

  // The held access has no reset. It stays unchanged from the request until
  // the handshake is idle again.
  always_ff @(posedge clk) begin
    if (take) begin
      access_hold <= {frame_op[0], ring_in_data[23:16], ring_in_data[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reply_pending <= 1'b0;
      reply_ack     <= 1'b0;
      reply_data    <= '0;
    end else if ((complete || abandon) && access_hold[24]) begin
      reply_pending <= 1'b1;
      reply_ack     <= complete;
      reply_data    <= complete ? read_hold : 16'h0000;
    end else if (reply_insert) begin
      reply_pending <= 1'b0;
    end
  end

endmodule
