// =============================================================================
// txp_host_model.sv
// Host memory and host read port model
// =============================================================================

`timescale 1ns/1ps

module txp_host_model (
  input  logic         clk_core,
  input  logic         checking,
  input  logic         core_reset_edge,
  input  logic         core_reset_now,
  input  logic         half_edge,
  input  logic         sweep_running,
  output logic         host_req_ready,
  input  logic         host_req_valid,
  input  logic [57:0]  host_req_addr,
  input  logic [7:0]   host_req_tag,
  output logic         host_cpl_valid,
  output logic [7:0]   host_cpl_tag,
  output logic [511:0] host_cpl_data,
  input  logic         host_cpl_ready
);

  import txp_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  int  ready_percent = 100;
  int  latency_low   = 6;
  int  latency_high  = 6;
  int  gap_percent   = 0;
  bit  reorder       = 0;
  bit  sample_late   = 0;
  int  one_shot_percent = 0;
  bit  logging       = 0;
  int  trace_line    = -1;

  // ===========================================================================
  // Host memory
  // ===========================================================================

  bit [255:0] memory [bit [51:0]];

  function automatic bit [15:0] read_index(bit [51:0] address, int lane);
    bit [255:0] line;
    line = memory.exists(address) ? memory[address] : '0;
    return line[16 * lane +: 16];
  endfunction

  function automatic void write_index(bit [51:0] address, int lane, bit [15:0] value);
    bit [255:0] line;
    line = memory.exists(address) ? memory[address] : '0;
    line[16 * lane +: 16] = value;
    memory[address] = line;
  endfunction

  // ===========================================================================
  // Reads
  // ===========================================================================

  bit          in_flight     [LINES];
  bit          held          [LINES];
  bit          withhold      [LINES];
  bit          lost          [LINES];
  bit          maybe_lost    [LINES];
  bit          release_sent  [LINES];
  bit          stale_sure    [LINES];
  bit          stale_maybe   [LINES];
  bit          window_open   [LINES];
  longint      window_start  [LINES];
  bit [51:0]   read_address  [LINES];
  bit [255:0]  snapshot      [LINES];
  bit          replace_valid [LINES];
  bit [255:0]  replace_data  [LINES];
  int          one_shot_lane [LINES];
  bit [15:0]   one_shot_index [LINES];
  int          locked_queue [$];
  bit [15:0]   locked_index [$];
  longint      issue_cycle   [LINES];
  longint      due_cycle     [LINES];
  longint      last_request  [LINES];
  longint      last_accept   [LINES];
  longint      accepted_issue [LINES];
  int unsigned request_count [LINES];

  bit [7:0]    waiting [$];
  bit [7:0]    extra_tag  [$];
  bit [255:0]  extra_data [$];

  longint request_total;
  longint beat_total;
  longint ready_after_reset = -1;
  longint last_request_cycle = -10;
  bit [7:0]  log_tag   [$];
  longint    log_cycle [$];

  bit          presenting;
  bit          presenting_extra;
  bit          previous_request_valid;
  bit [57:0]   previous_request_addr;
  bit [7:0]    previous_request_tag;
  bit          previous_cpl_ready;

  initial begin
    host_req_ready = 0;
    host_cpl_valid = 0;
    host_cpl_tag   = 0;
    host_cpl_data  = '0;
    presenting     = 0;
    presenting_extra = 0;
    previous_request_valid = 0;
    previous_request_addr  = 0;
    previous_request_tag   = 0;
    previous_cpl_ready     = 0;
    request_total = 0;
    beat_total    = 0;
    for (int line = 0; line < LINES; line++) begin
      in_flight[line]     = 0;
      held[line]          = 0;
      withhold[line]      = 0;
      lost[line]          = 0;
      maybe_lost[line]    = 0;
      release_sent[line]  = 0;
      stale_sure[line]    = 0;
      stale_maybe[line]   = 0;
      window_open[line]   = 0;
      replace_valid[line] = 0;
      one_shot_lane[line] = -1;
      request_count[line] = 0;
      last_request[line]  = -1;
      last_accept[line]   = -1;
      accepted_issue[line] = -1;
    end
  end

  // ===========================================================================
  // Controls used by the tests
  // ===========================================================================

  function automatic void hold_next(int line);
    withhold[line] = 1;
  endfunction

  // Lets a held read complete now, optionally with data of the test's choice
  function automatic void release_read(int line, bit use_data, bit [255:0] data);
    if (!held[line])
      return;
    held[line]          = 0;
    replace_valid[line] = use_data;
    replace_data[line]  = data;
    due_cycle[line]     = core_cycle;
    waiting.push_front(8'(line));
  endfunction

  function automatic void send_extra(int tag, bit [255:0] data);
    extra_tag.push_back(8'(tag));
    extra_data.push_back(data);
  endfunction

  // RELEASE has acted on the line, so its read will never complete
  function automatic void line_released(int line);
    in_flight[line]   = 0;
    held[line]        = 0;
    lost[line]        = 0;
    maybe_lost[line]  = 0;
    stale_sure[line]  = 0;
    stale_maybe[line] = 0;
    model.line_lost[line] = 0;
  endfunction

  // An activation, deactivation or swap may make the reads of a line stale
  function automatic void stale_window(int line, bit opening);
    if (opening) begin
      window_open[line]  = 1;
      window_start[line] = core_cycle;
      if (in_flight[line] && !lost[line])
        stale_maybe[line] = 1;
    end else if (window_open[line]) begin
      window_open[line] = 0;
      if (in_flight[line] && !lost[line] && issue_cycle[line] < window_start[line])
        stale_sure[line] = 1;
    end
  endfunction

  function automatic void stale_window_all(bit opening);
    for (int line = 0; line < LINES; line++)
      stale_window(line, opening);
  endfunction

  function automatic int reads_in_flight();
    int total;
    total = 0;
    for (int line = 0; line < LINES; line++)
      total += int'(in_flight[line]);
    return total;
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================

  function automatic bit [511:0] beat_data(bit [255:0] indices);
    bit [511:0] data;
    bit [63:0]  junk;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 4 == 0)
        junk = rng.next();
      data[32 * lane +: 16]      = indices[16 * lane +: 16];
      data[32 * lane + 16 +: 16] = junk[16 * (lane % 4) +: 16];
    end
    return data;
  endfunction

  function automatic bit [511:0] junk_data();
    bit [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64 * word +: 64] = rng.next();
    return data;
  endfunction

  // A beat may carry an index one past what memory holds, so that only this
  // completion can advance the queue: every applied beat must then count.
  function automatic void one_shot(bit [7:0] tag);
    int        queue;
    bit [15:0] index;
    one_shot_lane[tag] = -1;
    if (!rng.chance(one_shot_percent) || replace_valid[tag])
      return;
    if (window_open[tag] || stale_maybe[tag] || maybe_lost[tag])
      return;
    queue = int'(tag) * LANES + rng.range(0, LANES - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (model.state[queue] == QUEUE_OPEN && !model.queue_busy[queue])
        break;
      queue = int'(tag) * LANES + (queue + 1) % LANES;
    end
    if (model.state[queue] != QUEUE_OPEN || model.queue_busy[queue])
      return;
    index = model.highest[queue] + 16'd1;
    if (model.publish_limit(queue) - index > 16'h8000)
      return;
    one_shot_lane[tag]  = queue % LANES;
    one_shot_index[tag] = index;
    host_cpl_data[32 * (queue % LANES) +: 16] = index;
    model.queue_busy[queue] = 1;
    locked_queue.push_back(queue);
    locked_index.push_back(index);
  endfunction

  // The queue stays held until the one-shot index is fetched, so that no later
  // post can cover a completion that was taken but not applied.
  function automatic void unlock_fetched();
    for (int position = locked_queue.size() - 1; position >= 0; position--) begin
      if (16'(model.next_first[locked_queue[position]] - locked_index[position]) > 16'h8000 &&
          model.state[locked_queue[position]] == QUEUE_OPEN)
        continue;
      model.queue_busy[locked_queue[position]] = 0;
      locked_queue.delete(position);
      locked_index.delete(position);
    end
  endfunction

  function automatic void unlock(int queue);
    for (int position = locked_queue.size() - 1; position >= 0; position--) begin
      if (locked_queue[position] != queue)
        continue;
      model.queue_busy[queue] = 0;
      locked_queue.delete(position);
      locked_index.delete(position);
    end
  endfunction

  function automatic int pick_waiting();
    int choices;
    choices = 0;
    for (int position = 0; position < waiting.size(); position++) begin
      if (due_cycle[waiting[position]] > core_cycle)
        continue;
      choices++;
      if (!reorder || choices >= 4 || rng.chance(50))
        return position;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Request and completion monitor
  // ===========================================================================

  task automatic take_request(bit [7:0] tag, bit [57:0] address);
    string reason;
    int    line;
    line = int'(tag);
    if (line == trace_line)
      note($sformatf("request for line %0d, in flight %b, held %b, lost %b", line, in_flight[line], held[line], lost[line]));
    request_total++;
    request_count[line]++;
    last_request[line] = core_cycle;
    if (logging) begin
      log_tag.push_back(tag);
      log_cycle.push_back(core_cycle);
    end
    if (core_cycle - last_request_cycle < 2)
      fail($sformatf("requests %0d cycle apart", core_cycle - last_request_cycle));
    last_request_cycle = core_cycle;
    if (sweep_running)
      fail($sformatf("request for line %0d during the initialization sweep", line));
    // RELEASE can act before the bench sees its frame taken
    if (release_sent[line] && lost[line])
      line_released(line);
    if (in_flight[line])
      fail($sformatf("second request for line %0d while its read is in flight", line));
    if (address[5:0] != 6'd0)
      fail($sformatf("request address %h is not line aligned", address));
    if (!model.request_allowed(line, address, reason))
      fail($sformatf("request for line %0d at %h, but %s", line, address, reason));
    in_flight[line]    = 1;
    lost[line]         = 0;
    stale_sure[line]   = 0;
    stale_maybe[line]  = window_open[line];
    read_address[line] = address[57:6];
    snapshot[line]     = memory.exists(address[57:6]) ? memory[address[57:6]] : '0;
    issue_cycle[line]  = core_cycle;
    due_cycle[line]    = core_cycle + longint'(rng.range(latency_low, latency_high));
    replace_valid[line] = 0;
    if (withhold[line]) begin
      withhold[line] = 0;
      held[line]     = 1;
    end else begin
      waiting.push_back(tag);
    end
  endtask

  task automatic finish_beat(bit [7:0] tag);
    int line;
    line = int'(tag);
    if (line == trace_line)
      note($sformatf("beat of line %0d accepted, in flight %b, lost %b", line, in_flight[line], lost[line]));
    beat_total++;
    if (!in_flight[line]) begin
      model.counted(COUNT_UNEXPECTED, 1);
      return;
    end
    if (lost[line]) begin
      model.counted(COUNT_LATE, 1);
    end else if (maybe_lost[line]) begin
      model.counted(COUNT_LATE, 0);
      if (stale_sure[line] || stale_maybe[line])
        model.counted(COUNT_STALE, 0);
    end else if (stale_sure[line]) begin
      model.counted(COUNT_STALE, 1);
    end else if (stale_maybe[line]) begin
      model.counted(COUNT_STALE, 0);
    end else begin
      last_accept[line]    = core_cycle;
      accepted_issue[line] = issue_cycle[line];
    end
    if (one_shot_lane[line] >= 0) begin
      model.present(line * LANES + one_shot_lane[line], one_shot_index[line],
                    !lost[line] && !maybe_lost[line] && !stale_sure[line] && !stale_maybe[line]);
      if (lost[line] || maybe_lost[line] || stale_sure[line] || stale_maybe[line])
        unlock(line * LANES + one_shot_lane[line]);
    end
    one_shot_lane[line] = -1;
    in_flight[line]   = 0;
    lost[line]        = 0;
    maybe_lost[line]  = 0;
    stale_sure[line]  = 0;
    stale_maybe[line] = 0;
    model.line_lost[line] = 0;
  endtask

  task automatic drop_everything();
    for (int line = 0; line < LINES; line++) begin
      in_flight[line]   = 0;
      held[line]        = 0;
      withhold[line]    = 0;
      lost[line]        = 0;
      maybe_lost[line]  = 0;
      stale_sure[line]  = 0;
      stale_maybe[line] = 0;
      window_open[line] = 0;
      if (one_shot_lane[line] >= 0)
        unlock(line * LANES + one_shot_lane[line]);
      one_shot_lane[line] = -1;
    end
    waiting.delete();
    while (locked_queue.size() > 0)
      unlock(locked_queue[0]);
    if (!presenting_extra)
      presenting = 0;
  endtask

  // Ages advance in walks over the lines that start every TICK cycles, and a
  // tick during a walk is lost, so short ticks act as the next multiple that
  // reaches 256.
  function automatic longint age_period();
    longint period;
    period = longint'(model.tick);
    while (period < 256)
      period += longint'(model.tick);
    return period;
  endfunction

  // A read older than three age periods may have timed out, and one older
  // than four surely has. Reads are aged every 16 cycles, inside the margins.
  task automatic age_reads();
    longint period;
    longint age;
    if (model.tick == 0 || core_cycle % 16 != 0)
      return;
    period = age_period();
    for (int line = 0; line < LINES; line++) begin
      if (!in_flight[line] || lost[line])
        continue;
      age = core_cycle - issue_cycle[line];
      if (age > 4 * period + 32) begin
        lost[line] = 1;
        model.line_lost[line] = 1;
        if (maybe_lost[line])
          model.count_low[COUNT_TIMEOUT]++;
        else
          model.counted(COUNT_TIMEOUT, 1);
        maybe_lost[line] = 0;
        model.lost_line = 8'(line);
        if (!held[line])
          model.lost_line_unsure = 1;
      end else if (age > 3 * period - 32 && !maybe_lost[line]) begin
        maybe_lost[line] = 1;
        model.counted(COUNT_TIMEOUT, 0);
      end
    end
  endtask

  always @(negedge clk_core) begin
    bit request_taken;
    bit beat_taken;
    int position;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    request_taken = checking && previous_request_valid && host_req_ready && !core_reset_edge;
    if (request_taken)
      take_request(previous_request_tag, previous_request_addr);

    if (checking) begin
      if ((core_reset_edge || core_reset_now) && (host_req_valid || host_cpl_ready))
        fail($sformatf("host port active in core reset (request valid %b, completion ready %b)", host_req_valid, host_cpl_ready));
      if (half_edge && host_cpl_ready)
        fail("host_cpl_ready high in a cycle that does not end at a slot edge");
      if (sweep_running && host_cpl_ready)
        fail("host_cpl_ready high during the initialization sweep");
      if (!host_req_valid && (host_req_addr != 0 || host_req_tag != 0))
        fail($sformatf("request address %h and tag %h not zero while host_req_valid is low", host_req_addr, host_req_tag));
      if (previous_request_valid && !host_req_ready && !core_reset_edge && !core_reset_now &&
          (!host_req_valid || host_req_addr != previous_request_addr || host_req_tag != previous_request_tag))
        fail($sformatf("request for line %0d withdrawn or changed before it was accepted", previous_request_tag));
    end

    previous_request_valid = host_req_valid;
    previous_request_addr  = host_req_addr;
    previous_request_tag   = host_req_tag;

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------

    beat_taken = checking && presenting && host_cpl_valid && previous_cpl_ready && !core_reset_edge;
    if (beat_taken) begin
      finish_beat(host_cpl_tag);
      presenting = 0;
      if (presenting_extra) begin
        presenting_extra = 0;
        void'(extra_tag.pop_front());
        void'(extra_data.pop_front());
      end
    end
    if (core_reset_edge) begin
      drop_everything();
      ready_after_reset = -1;
    end else if (checking && host_cpl_ready && ready_after_reset < 0) begin
      ready_after_reset = core_cycle;
    end
    age_reads();
    if (locked_queue.size() > 0)
      unlock_fetched();

    if (!presenting && !rng.chance(gap_percent)) begin
      if (extra_tag.size() > 0 && !core_reset_edge) begin
        presenting       = 1;
        presenting_extra = 1;
        host_cpl_tag     = extra_tag[0];
        host_cpl_data    = beat_data(extra_data[0]);
      end else begin
        position = pick_waiting();
        if (position >= 0) begin
          bit [7:0] tag;
          tag = waiting[position];
          waiting.delete(position);
          presenting   = 1;
          host_cpl_tag = tag;
          if (replace_valid[tag])
            host_cpl_data = beat_data(replace_data[tag]);
          else if (sample_late)
            host_cpl_data = beat_data(memory.exists(read_address[tag]) ? memory[read_address[tag]] : '0);
          else
            host_cpl_data = beat_data(snapshot[tag]);
          one_shot(tag);
        end
      end
    end
    host_cpl_valid = presenting;
    if (!presenting) begin
      host_cpl_tag  = 8'(rng.next());
      host_cpl_data = junk_data();
    end
    previous_cpl_ready = host_cpl_ready;

    host_req_ready = rng.chance(ready_percent);
  end

endmodule
