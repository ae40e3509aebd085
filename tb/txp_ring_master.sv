// =============================================================================
// txp_ring_master.sv
// Register ring master and frame forwarding monitor
// =============================================================================

`timescale 1ns/1ps

module txp_ring_master (
  input  logic        clk_ring,
  input  logic        checking,
  input  logic        ring_reset_edge,
  input  logic        ring_reset_next,
  input  logic        core_reset_held,
  input  logic        core_reset_now,
  input  realtime     core_reset_fall,
  input  real         core_period,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import txp_ref_pkg::*;

  // ===========================================================================
  // Settings and counts
  // ===========================================================================

  int  background_percent = 0;
  int  probe_percent      = 0;
  int  refusal_limit      = 20000;
  int  reply_limit        = 4000;
  bit  check_replies      = 1;

  longint forwarded;
  longint taken_count;
  longint refused_count;
  longint reply_count;
  longint reply_refused;
  longint probes;
  longint own_sent;

  // ===========================================================================
  // State
  // ===========================================================================

  bit        own_pending;
  bit [31:0] own_frame;
  int        own_result;

  bit          open_valid;
  bit          open_read;
  bit [7:0]    open_address;
  bit [15:0]   open_data;
  bit          open_core_reset;
  realtime     open_edge;
  realtime     last_edge;
  bit          open_command;
  bit [2:0]    open_code;
  int          open_queue;
  bit [3:0]    open_size;
  int unsigned open_low [4];
  int unsigned sent_low [4];
  longint      last_taken = -100;

  bit        reply_waiting;
  int        reply_wait_cycles;
  int        reply_result;
  bit [15:0] reply_value;

  bit        abandoned_write;
  bit [7:0]  abandoned_address;
  bit [15:0] abandoned_data;

  bit        previous_valid;
  bit [31:0] previous_frame;
  bit        previous_own;
  bit        previous_probe;

  initial begin
    ring_in_valid   = 0;
    ring_in_data    = '0;
    own_pending     = 0;
    own_result      = 0;
    open_valid      = 0;
    reply_waiting   = 0;
    reply_result    = 0;
    abandoned_write = 0;
    previous_valid  = 0;
    previous_own    = 0;
    previous_probe  = 0;
    forwarded       = 0;
    taken_count     = 0;
    refused_count   = 0;
    reply_count     = 0;
    reply_refused   = 0;
    probes          = 0;
    own_sent        = 0;
  end

  // ===========================================================================
  // Access bookkeeping
  // ===========================================================================

  // The handshake carries one access at a time, so the previous access has
  // acted once the next one is taken or its reply has come back.
  function automatic void close_access();
    if (open_valid && open_command && !open_core_reset)
      model.command_done(open_code, open_queue, open_size);
    open_valid = 0;
  endfunction

  function automatic void access_taken(bit [31:0] frame, bit own, bit probe);
    taken_count++;
    if (!own)
      fail($sformatf("frame %h taken although the handshake was busy", frame));
    if (reply_waiting)
      fail($sformatf("frame %h taken while a read waits for its reply", frame));
    if (ring_cycle - last_taken < 4)
      fail($sformatf("frame %h taken %0d clk_ring cycles after the previous access", frame, ring_cycle - last_taken));
    if (core_reset_held)
      fail($sformatf("frame %h taken while the core domain is in reset", frame));
    last_taken = ring_cycle;
    close_access();
    open_valid      = 1;
    open_read       = frame[31:30] == OP_READ;
    open_address    = frame[23:16];
    open_data       = frame[15:0];
    open_core_reset = 0;
    open_edge       = last_edge;
    open_command    = !open_read && frame[23:16] == REG_COMMAND;
    open_code       = frame[2:0];
    open_queue      = int'(model.queue_register);
    open_size       = model.size_register;
    for (int counter = 0; counter < 4; counter++)
      open_low[counter] = sent_low[counter];
    // A write taken in the first clk_ring cycles of a core reset is lost with
    // the rest of the core state.
    if (open_read) begin
      reply_waiting     = 1;
      reply_wait_cycles = 0;
    end else if (core_reset_now) begin
      open_core_reset = 1;
    end else begin
      model.register_written(open_address, open_data);
    end
  endfunction

  function automatic void reply_arrived(bit [31:0] frame);
    reply_count++;
    if (frame[31:30] != OP_REPLY || frame[29:28] != 2'd0 || frame[26:24] != 3'd0) begin
      fail($sformatf("frame %h appeared on ring_out without an incoming frame", frame));
      return;
    end
    if (!reply_waiting) begin
      fail($sformatf("reply %h with no read waiting", frame));
      return;
    end
    if (frame[23:16] != open_address)
      fail($sformatf("reply for address %h, read was for %h", frame[23:16], open_address));
    // A core reset that starts before the request can reach the core, or in
    // the three clk_ring cycles before the take, abandons the read.
    if (frame[27]) begin
      if (core_reset_fall >= open_edge - 30.0 && core_reset_fall <= open_edge + 2.0 * core_period)
        fail($sformatf("read of %h answered with data although a core reset began %.2f ns after it was taken",
                       open_address, core_reset_fall - open_edge));
      if (check_replies)
        check_reply(open_address, frame[15:0]);
      reply_value  = frame[15:0];
      reply_result = 1;
    end else begin
      if (!open_core_reset)
        fail($sformatf("read of %h refused in its reply without a core reset", open_address));
      reply_refused++;
      reply_result = 2;
    end
    reply_waiting = 0;
    close_access();
  endfunction

  function automatic void check_reply(bit [7:0] address, bit [15:0] value);
    int unsigned saved [4];
    if (address < REG_UNEXPECTED || address > REG_LATE) begin
      model.check_read(address, value);
      return;
    end
    for (int counter = 0; counter < 4; counter++) begin
      saved[counter] = model.count_low[counter];
      model.count_low[counter] = open_low[counter];
    end
    model.check_read(address, value);
    for (int counter = 0; counter < 4; counter++)
      model.count_low[counter] = saved[counter];
  endfunction

  function automatic void ring_reset_seen();
    if (reply_waiting) begin
      reply_waiting = 0;
      reply_result  = 3;
    end
    if (open_valid && !open_read && !open_core_reset) begin
      abandoned_write   = 1;
      abandoned_address = open_address;
      abandoned_data    = open_data;
    end
    open_valid = 0;
    last_taken = -100;
  endfunction

  function automatic bit [31:0] background_frame();
    bit [1:0] op;
    bit [1:0] hop;
    bit       ack;
    op  = 2'(rng.below(4));
    hop = 2'(rng.below(4));
    ack = rng.chance(50);
    if (op <= OP_READ && hop == 0)
      ack = 1;
    return make_frame(op, hop, ack, 8'(rng.next()), 16'(rng.next()));
  endfunction

  // ===========================================================================
  // Monitor and driver
  // ===========================================================================

  always @(posedge clk_ring)
    last_edge = $realtime;

  always @(negedge clk_ring) begin
    bit [31:0] expected;
    bit        own_now;
    bit        probe_now;

    if (core_reset_now && open_valid)
      open_core_reset = 1;

    if (checking) begin
      if (ring_reset_edge || ring_reset_next) begin
        if (ring_out_valid)
          fail("ring_out_valid high in ring reset");
        if (previous_own)
          own_result = 3;
        ring_reset_seen();
      end else if (previous_valid) begin
        expected        = previous_frame;
        expected[29:28] = previous_frame[29:28] - 2'd1;
        if (!ring_out_valid) begin
          fail($sformatf("frame %h not forwarded", previous_frame));
          if (previous_own)
            own_result = 2;
        end else if (addressed_here(previous_frame)) begin
          if ({ring_out_data[31:28], ring_out_data[26:0]} != {expected[31:28], expected[26:0]})
            fail($sformatf("frame %h forwarded as %h", previous_frame, ring_out_data));
          if (ring_out_data[27]) begin
            access_taken(previous_frame, previous_own, previous_probe);
            if (previous_own)
              own_result = 1;
          end else begin
            refused_count++;
            if (previous_own)
              own_result = 2;
          end
        end else begin
          forwarded++;
          if (ring_out_data != expected)
            fail($sformatf("frame %h forwarded as %h, expected %h", previous_frame, ring_out_data, expected));
        end
      end else if (ring_out_valid) begin
        reply_arrived(ring_out_data);
      end
      if (ring_reset_next && ring_out_valid)
        fail("ring_out_valid high while the ring reset is asserted");
      if (!ring_out_valid && ring_out_data != 0)
        fail($sformatf("ring_out_data %h not zero while ring_out_valid is low", ring_out_data));
      if (reply_waiting)
        reply_wait_cycles++;
      if (reply_waiting && reply_wait_cycles > reply_limit) begin
        fail($sformatf("no reply to the read of %h after %0d clk_ring cycles", open_address, reply_limit));
        reply_waiting = 0;
        reply_result  = 3;
        open_valid    = 0;
      end
    end

    // Busy probes check that the node refuses a second access
    own_now   = own_pending && !ring_reset_next;
    probe_now = !own_now && checking && !ring_reset_next && rng.chance(probe_percent) &&
                (reply_waiting || (open_valid && ring_cycle - last_taken < 3));
    // Counters may move between the send and the read in the core
    if (own_now) begin
      ring_in_valid = 1;
      ring_in_data  = own_frame;
      own_pending   = 0;
      own_sent++;
      for (int counter = 0; counter < 4; counter++)
        sent_low[counter] = model.count_low[counter];
    end else if (probe_now) begin
      probes++;
      ring_in_valid = 1;
      ring_in_data  = make_frame(OP_WRITE, 2'd0, 1'b0, 8'hFF, 16'(rng.next()));
    end else if (rng.chance(background_percent)) begin
      ring_in_valid = 1;
      ring_in_data  = background_frame();
    end else begin
      ring_in_valid = 0;
      ring_in_data  = 32'(rng.next());
    end
    previous_valid = ring_in_valid && checking;
    previous_frame = ring_in_data;
    previous_own   = own_now;
    previous_probe = probe_now;
  end

  // ===========================================================================
  // Accesses
  // ===========================================================================

  task automatic access(bit [1:0] op, bit [7:0] address, bit [15:0] data, output bit [15:0] value);
    int refusals;
    refusals = 0;
    value    = 0;
    forever begin
      own_frame   = make_frame(op, 2'd0, 1'b0, address, data);
      own_result  = 0;
      own_pending = 1;
      while (own_result == 0)
        @(negedge clk_ring);
      if (own_result == 1) begin
        if (op == OP_WRITE)
          return;
        reply_result = 0;
        while (reply_result == 0)
          @(negedge clk_ring);
        if (reply_result == 1) begin
          value = reply_value;
          return;
        end
      end
      refusals++;
      if (refusals > refusal_limit) begin
        fail($sformatf("access to register %h refused %0d times", address, refusals));
        return;
      end
      repeat (rng.range(1, 3))
        @(negedge clk_ring);
    end
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    bit [15:0] ignored;
    access(OP_WRITE, address, data, ignored);
  endtask

  task automatic read_register(bit [7:0] address, output bit [15:0] value);
    access(OP_READ, address, 16'(rng.next()), value);
  endtask

endmodule
