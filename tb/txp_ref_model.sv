// =============================================================================
// txp_ref_model.sv
// Reference model and scoreboard of the Kajaani-TXP testbench
// =============================================================================

`timescale 1ns/1ps

package txp_ref_pkg;

  // ===========================================================================
  // Sizes, registers and codes
  // ===========================================================================

  localparam int LINES  = 256;
  localparam int LANES  = 16;
  localparam int QUEUES = 4096;

  localparam int SWEEP_CYCLES = 256;
  localparam int TICK_RESET   = 16'h1000;
  localparam int MAX_CODE     = 14;

  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_ENGINE      = 8'h01;
  localparam bit [7:0] REG_QUEUE       = 8'h02;
  localparam bit [7:0] REG_INDEX       = 8'h03;
  localparam bit [7:0] REG_SIZE        = 8'h04;
  localparam bit [7:0] REG_COMMAND     = 8'h05;
  localparam bit [7:0] REG_STATUS      = 8'h06;
  localparam bit [7:0] REG_SCHED_LINE  = 8'h07;
  localparam bit [7:0] REG_SCHED_DATA0 = 8'h08;
  localparam bit [7:0] REG_TICK        = 8'h0C;
  localparam bit [7:0] REG_UNEXPECTED  = 8'h10;
  localparam bit [7:0] REG_STALE       = 8'h11;
  localparam bit [7:0] REG_TIMEOUT     = 8'h12;
  localparam bit [7:0] REG_LATE        = 8'h13;
  localparam bit [7:0] REG_LOST_LINE   = 8'h14;

  localparam bit [15:0] ID_VALUE = 16'h7A01;

  localparam bit [2:0] CMD_ACTIVATE    = 3'd1;
  localparam bit [2:0] CMD_DEACTIVATE  = 3'd2;
  localparam bit [2:0] CMD_RING_SIZE   = 3'd3;
  localparam bit [2:0] CMD_RELEASE     = 3'd4;
  localparam bit [2:0] CMD_SWAP        = 3'd5;
  localparam bit [2:0] CMD_SCHED_WRITE = 3'd6;

  localparam bit [1:0] OP_WRITE    = 2'd0;
  localparam bit [1:0] OP_READ     = 2'd1;
  localparam bit [1:0] OP_REPLY    = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam int COUNT_UNEXPECTED = 0;
  localparam int COUNT_STALE      = 1;
  localparam int COUNT_TIMEOUT    = 2;
  localparam int COUNT_LATE       = 3;

  typedef enum int {QUEUE_IDLE, QUEUE_OPENING, QUEUE_OPEN, QUEUE_CLOSING} queue_state_e;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  longint core_cycle  = 0;
  longint ring_cycle  = 0;
  int     error_count = 0;
  int     error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL core cycle %0d, ring cycle %0d: %s", core_cycle, ring_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // xorshift64, so that every simulator draws the same sequence from a seed
  class txp_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      return (bound == 0) ? 0 : int'(next() % 64'(bound));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  txp_random rng;

  // ===========================================================================
  // Lane rule and frames
  // ===========================================================================

  function automatic int ring_size(bit [3:0] code);
    return 1 << code;
  endfunction

  function automatic bit lane_valid(bit [15:0] value, bit [15:0] fetched, bit [3:0] code);
    bit [15:0] distance;
    distance = value - fetched;
    return distance != 0 && int'(distance) <= ring_size(code);
  endfunction

  function automatic bit lane_advances(bit [15:0] value, bit [15:0] fetched, bit [15:0] last, bit [3:0] code);
    bit [15:0] distance;
    bit [15:0] held;
    distance = value - fetched;
    held     = last - fetched;
    return lane_valid(value, fetched, code) && distance > held;
  endfunction

  function automatic bit [31:0] make_frame(bit [1:0] op, bit [1:0] hop, bit ack, bit [7:0] address, bit [15:0] data);
    return {op, hop, ack, 3'b000, address, data};
  endfunction

  function automatic bit addressed_here(bit [31:0] frame);
    return (frame[31:30] == OP_WRITE || frame[31:30] == OP_READ) && frame[29:28] == 2'd0 && !frame[27];
  endfunction

  function automatic string queue_name(int queue);
    return $sformatf("%0d.%0d", queue >> 4, queue & 15);
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class txp_ref_model;

    // -------------------------------------------------------------------------
    // Queue table
    // -------------------------------------------------------------------------

    queue_state_e state       [QUEUES];
    bit [15:0]    next_first  [QUEUES];
    bit [15:0]    target      [QUEUES];
    bit [15:0]    highest     [QUEUES];
    bit [3:0]     code_sure   [QUEUES];
    bit [3:0]     code_limit  [QUEUES];
    bit           loose       [QUEUES];
    int unsigned  generation  [QUEUES];
    int unsigned  fetch_count [QUEUES];
    int unsigned  old_accepted [QUEUES];
    bit           presented   [longint];
    bit           old_valid   [QUEUES];
    bit [15:0]    old_first   [QUEUES];
    int unsigned  old_generation [QUEUES];
    bit           line_lost   [LINES];
    bit           queue_busy  [QUEUES];
    bit           release_rejected;

    longint descriptors;
    longint descriptor_total_count;
    longint last_descriptor_cycle;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    bit [1:0]  engine;
    bit [11:0] queue_register;
    bit [15:0] index_register;
    bit [3:0]  size_register;
    bit [7:0]  sched_line;
    bit [15:0] sched_data [4];
    bit [15:0] tick;
    bit        status_mismatch;
    bit        mismatch_unsure;
    bit        status_rejected;
    bit        rejected_unsure;

    bit [63:0] schedule [2][LINES];
    int        active_schedule;
    bit        swap_pending;
    bit        swap_unsure;

    int unsigned count_low  [4];
    int unsigned count_high [4];
    bit [7:0]    lost_line;
    bit          lost_line_unsure;

    longint core_reset_end;
    bit     core_in_reset;
    int     trace_queue = -1;

    function new();
      reset_core();
      for (int queue = 0; queue < QUEUES; queue++)
        queue_busy[queue] = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        generation[queue]   = 0;
        fetch_count[queue]  = 0;
        old_accepted[queue] = 0;
      end
      descriptors = 0;
      descriptor_total_count = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    function void reset_core();
      for (int queue = 0; queue < QUEUES; queue++) begin
        state[queue]     = QUEUE_IDLE;
        loose[queue]     = 0;
        old_valid[queue] = 0;
      end
      for (int line = 0; line < LINES; line++)
        line_lost[line] = 0;
      engine          = 0;
      queue_register  = 0;
      index_register  = 0;
      size_register   = 0;
      sched_line      = 0;
      tick            = TICK_RESET;
      status_mismatch = 0;
      mismatch_unsure = 0;
      status_rejected = 0;
      rejected_unsure = 0;
      for (int word = 0; word < 4; word++)
        sched_data[word] = 0;
      for (int line = 0; line < LINES; line++) begin
        schedule[0][line] = 0;
        schedule[1][line] = 0;
      end
      active_schedule = 0;
      swap_pending    = 0;
      swap_unsure     = 0;
      for (int counter = 0; counter < 4; counter++) begin
        count_low[counter]  = 0;
        count_high[counter] = 0;
      end
      lost_line        = 0;
      lost_line_unsure = 0;
    endfunction

    function bit sweep_surely_over();
      return !core_in_reset && core_cycle > core_reset_end + SWEEP_CYCLES + 8;
    endfunction

    // -------------------------------------------------------------------------
    // Indices presented to the block
    // -------------------------------------------------------------------------

    function longint presented_key(int queue, bit [15:0] value);
      return generation_key(queue, generation[queue], value);
    endfunction

    function longint generation_key(int queue, int unsigned which, bit [15:0] value);
      return (longint'(which) << 32) | (longint'(queue) << 16) | longint'(value);
    endfunction

    // A value that the block may apply is remembered as a legal end of a
    // descriptor. A value that it must apply also becomes the target that the
    // queue has to reach before the bench ends.
    function void present(int queue, bit [15:0] value, bit sure);
      bit [15:0] ahead;
      bit [15:0] known;
      bit [15:0] top;
      if (queue == trace_queue)
        note($sformatf("queue %s presented %h, sure %b, state %0d, next first %h, target %h, highest %h",
                       queue_name(queue), value, sure, state[queue], next_first[queue], target[queue], highest[queue]));
      if (state[queue] == QUEUE_IDLE)
        return;
      ahead = value - next_first[queue];
      known = target[queue] - next_first[queue];
      top   = highest[queue] - next_first[queue];
      if (ahead == 0 || int'(ahead) > int'(top) + ring_size(code_limit[queue]))
        return;
      presented[presented_key(queue, value)] = 1;
      if (ahead > top)
        highest[queue] = value;
      if (!sure || state[queue] != QUEUE_OPEN || ahead <= known)
        return;
      if (int'(ahead) <= ring_size(code_sure[queue]))
        target[queue] = value;
      else
        loose[queue] = 1;
    endfunction

    // Largest index that the driver may publish without overrunning the ring
    function bit [15:0] publish_limit(int queue);
      return next_first[queue] + 16'(ring_size(code_sure[queue]));
    endfunction

    function bit [15:0] garbage_index(int queue, int extra);
      return highest[queue] + 16'(ring_size(code_limit[queue])) + 16'(extra) + 16'd1;
    endfunction

    // -------------------------------------------------------------------------
    // Descriptors
    // -------------------------------------------------------------------------

    function void descriptor(bit [45:0] fields);
      int        queue;
      bit [1:0]  descriptor_engine;
      bit [15:0] first;
      bit [15:0] count;
      bit [15:0] last;
      queue             = int'(fields[11:0]);
      descriptor_engine = fields[13:12];
      first             = fields[29:14];
      count             = fields[45:30];
      last              = first + count;
      if (queue == trace_queue)
        note($sformatf("queue %s descriptor (%h, %0d), state %0d", queue_name(queue), first, count, state[queue]));
      descriptors++;
      descriptor_total_count += longint'(count);
      last_descriptor_cycle = core_cycle;
      if (descriptor_engine != engine)
        fail($sformatf("descriptor of queue %s carries engine %0d, ENGINE is %0d", queue_name(queue), descriptor_engine, engine));
      if (state[queue] == QUEUE_IDLE) begin
        fail($sformatf("descriptor (%h, %0d) of inactive queue %s", first, count, queue_name(queue)));
        return;
      end
      // The one descriptor already offered when a queue is activated again
      if (old_valid[queue] && first == old_first[queue] &&
          presented.exists(generation_key(queue, old_generation[queue], last))) begin
        old_valid[queue] = 0;
        old_accepted[queue]++;
        return;
      end
      if (first != next_first[queue])
        fail($sformatf("queue %s descriptor starts at %h, expected %h", queue_name(queue), first, next_first[queue]));
      if (count == 0 || int'(count) > ring_size(code_limit[queue]))
        fail($sformatf("queue %s descriptor count %0d outside 1 to %0d", queue_name(queue), count, ring_size(code_limit[queue])));
      if (!presented.exists(presented_key(queue, last)))
        fail($sformatf("queue %s descriptor (%h, %0d) ends at %h, which was never posted or hinted", queue_name(queue), first, count, last));
      // An index presented without certainty (near a reset, or while the
      // activation was on its way) may still be reached, and then becomes the
      // target.
      if (int'(16'(target[queue] - first)) < int'(count))
        target[queue] = last;
      next_first[queue] = last;
      fetch_count[queue]++;
    endfunction

    function int pending_queues();
      int total;
      total = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        if (state[queue] == QUEUE_OPEN && next_first[queue] != target[queue])
          total++;
      return total;
    endfunction

    function int check_quiet(string where);
      int stuck;
      stuck = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (state[queue] != QUEUE_OPEN || next_first[queue] == target[queue])
          continue;
        if (loose[queue] && int'(16'(highest[queue] - next_first[queue])) <= int'(16'(highest[queue] - target[queue])))
          continue;
        stuck++;
        if (stuck <= 4)
          fail($sformatf("%s: queue %s fetched up to %h, posted up to %h", where, queue_name(queue), next_first[queue], target[queue]));
      end
      return stuck;
    endfunction

    // -------------------------------------------------------------------------
    // Queue commands
    // -------------------------------------------------------------------------

    function void activate(int queue, bit [15:0] index, bit [3:0] code);
      if (queue == trace_queue)
        note($sformatf("queue %s activated at %h, code %0d", queue_name(queue), index, code));
      if (code > MAX_CODE)
        return;
      old_valid[queue]      = state[queue] != QUEUE_IDLE;
      old_first[queue]      = next_first[queue];
      old_generation[queue] = generation[queue];
      generation[queue]++;
      state[queue]      = QUEUE_OPENING;
      next_first[queue] = index;
      target[queue]     = index;
      highest[queue]    = index;
      code_sure[queue]  = code;
      code_limit[queue] = code;
      loose[queue]      = 0;
    endfunction

    function void change_size(int queue, bit [3:0] code);
      if (code > MAX_CODE || state[queue] == QUEUE_IDLE)
        return;
      if (code < code_sure[queue])
        code_sure[queue] = code;
      if (code > code_limit[queue])
        code_limit[queue] = code;
    endfunction

    function void size_done(int queue, bit [3:0] code);
      if (code > MAX_CODE || state[queue] == QUEUE_IDLE)
        return;
      code_sure[queue] = code;
    endfunction

    // Called when a COMMAND write is taken by the ring node
    function void command_taken(bit [2:0] command);
      int queue;
      queue = int'(queue_register);
      case (command)
        CMD_ACTIVATE: begin
          if (size_register > MAX_CODE)
            rejected_unsure = 1;
          else
            activate(queue, index_register, size_register);
        end
        CMD_DEACTIVATE: begin
          if (queue == trace_queue)
            note($sformatf("queue %s deactivated", queue_name(queue)));
          if (state[queue] != QUEUE_IDLE)
            state[queue] = QUEUE_CLOSING;
        end
        CMD_RING_SIZE: begin
          if (size_register > MAX_CODE)
            rejected_unsure = 1;
          else
            change_size(queue, size_register);
        end
        CMD_SWAP: begin
          swap_unsure  = 1;
          swap_pending = 1;
        end
        CMD_RELEASE: begin
          release_rejected = !line_lost[queue >> 4];
          if (release_rejected)
            rejected_unsure = 1;
        end
        CMD_SCHED_WRITE:
          schedule[1 - active_schedule][sched_line] = {sched_data[3], sched_data[2], sched_data[1], sched_data[0]};
        default: ;
      endcase
    endfunction

    // Called once the ring has carried the next access, so the command has acted
    function void command_done(bit [2:0] command, int queue, bit [3:0] code);
      if (queue == trace_queue)
        note($sformatf("queue %s command %0d done", queue_name(queue), command));
      case (command)
        CMD_ACTIVATE: begin
          if (code > MAX_CODE) begin
            status_rejected = 1;
            rejected_unsure = 0;
          end else if (state[queue] == QUEUE_OPENING) begin
            state[queue]     = QUEUE_OPEN;
            old_valid[queue] = 0;
          end
        end
        CMD_RELEASE: begin
          if (release_rejected) begin
            status_rejected = 1;
            rejected_unsure = 0;
          end
        end
        CMD_SWAP: begin
          active_schedule = 1 - active_schedule;
          swap_pending    = 0;
          swap_unsure     = 0;
        end
        CMD_DEACTIVATE: begin
          state[queue]     = QUEUE_IDLE;
          old_valid[queue] = 0;
        end
        CMD_RING_SIZE: begin
          if (code > MAX_CODE) begin
            status_rejected = 1;
            rejected_unsure = 0;
          end else begin
            size_done(queue, code);
          end
        end
        default: ;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    function void register_written(bit [7:0] address, bit [15:0] data);
      case (address)
        REG_ENGINE:     engine         = data[1:0];
        REG_QUEUE:      queue_register = data[11:0];
        REG_INDEX:      index_register = data;
        REG_SIZE:       size_register  = data[3:0];
        REG_COMMAND:    command_taken(data[2:0]);
        REG_SCHED_LINE: sched_line     = data[7:0];
        REG_TICK:       tick           = data;
        REG_STATUS: begin
          if (data[1])
            status_mismatch = 0;
          if (data[4])
            status_rejected = 0;
        end
        default:
          if (address >= REG_SCHED_DATA0 && address <= REG_SCHED_DATA0 + 3)
            sched_data[address - REG_SCHED_DATA0] = data;
      endcase
    endfunction

    function void counted(int counter, bit sure);
      if (sure)
        count_low[counter]++;
      count_high[counter]++;
    endfunction

    function bit counter_fits(int counter, bit [15:0] value);
      int unsigned low;
      int unsigned high;
      low  = count_low[counter] & 16'hFFFF;
      high = count_high[counter];
      if (count_high[counter] - count_low[counter] >= 65536)
        return 1;
      if (int'(value) >= int'(low) && longint'(value) <= longint'(low) + longint'(high - count_low[counter]))
        return 1;
      return longint'(value) + 65536 <= longint'(low) + longint'(high - count_low[counter]);
    endfunction

    // Compares a read reply with the register file and reports a mismatch
    function void check_read(bit [7:0] address, bit [15:0] value);
      bit [15:0] expected;
      bit [15:0] mask;
      mask     = 16'hFFFF;
      expected = 16'd0;
      case (address)
        REG_ID:         expected = ID_VALUE;
        REG_ENGINE:     expected = {14'd0, engine};
        REG_QUEUE:      expected = {4'd0, queue_register};
        REG_INDEX:      expected = index_register;
        REG_SIZE:       expected = {12'd0, size_register};
        REG_SCHED_LINE: expected = {8'd0, sched_line};
        REG_TICK:       expected = tick;
        REG_COMMAND:    mask     = 16'd0;
        REG_STATUS: begin
          expected = {11'd0, status_rejected, 1'b0, 1'(active_schedule), status_mismatch, 1'b0};
          if (mismatch_unsure)
            mask[1] = 0;
          if (rejected_unsure)
            mask[4] = 0;
          if (swap_unsure)
            mask[2] = 0;
        end
        REG_UNEXPECTED, REG_STALE, REG_TIMEOUT, REG_LATE: begin
          if (!counter_fits(int'(address - REG_UNEXPECTED), value))
            fail($sformatf("register %h reads %0d, expected %0d to %0d", address, value,
                           count_low[address - REG_UNEXPECTED], count_high[address - REG_UNEXPECTED]));
          return;
        end
        REG_LOST_LINE: begin
          expected = {8'd0, lost_line};
          if (lost_line_unsure)
            mask = 16'hFF00;
        end
        default: begin
          if (address >= REG_SCHED_DATA0 && address <= REG_SCHED_DATA0 + 3)
            expected = sched_data[address - REG_SCHED_DATA0];
          else
            expected = 16'd0;
        end
      endcase
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
      if (address == REG_STATUS && mismatch_unsure) begin
        mismatch_unsure = 0;
        status_mismatch = value[1];
      end
      if (address == REG_LOST_LINE && lost_line_unsure) begin
        lost_line_unsure = 0;
        lost_line        = value[7:0];
      end
    endfunction

    // -------------------------------------------------------------------------
    // Schedules
    // -------------------------------------------------------------------------

    function bit line_enabled(int line);
      bit enabled;
      enabled = schedule[active_schedule][line][56];
      if (swap_unsure)
        enabled = enabled && schedule[1 - active_schedule][line][56];
      return enabled;
    endfunction

    function bit request_allowed(int line, bit [57:0] address, output string reason);
      bit [63:0] entry;
      for (int which = 0; which < 2; which++) begin
        if (which == 1 && !swap_unsure)
          break;
        entry = schedule[which == 0 ? active_schedule : 1 - active_schedule][line];
        if (entry[56] && address == {entry[51:0], 6'd0})
          return 1;
      end
      entry  = schedule[active_schedule][line];
      reason = entry[56] ? $sformatf("schedule holds address %h", {entry[51:0], 6'd0}) : "line is disabled";
      return 0;
    endfunction

  endclass

  txp_ref_model model;

endpackage
