// =============================================================================
// txp_tb.sv
// Self-checking top-level testbench of kajaani_txp
// =============================================================================

`timescale 1ns/1ps

module txp_tb;

  import txp_ref_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_ring runs 0.1% slow, so that its phase slides against clk_core
  real  core_period = 1.25;
  real  ring_period = 10.01;
  logic clk_core    = 0;
  logic clk_ring    = 0;

  initial
    void'($value$plusargs("period_ns=%f", core_period));

  always #(core_period / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         rst_core_n = 1;
  logic         rst_ring_n = 1;

  // Both resets fall just after time zero, so that the synchronizers see an
  // edge before the first clock edge, whatever state the registers start in.
  initial begin
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
  end
  logic         div_sync   = 0;
  logic         test_mode  = 0;
  logic         scan_en    = 0;
  logic [15:0]  scan_in    = 0;
  logic [15:0]  scan_out;

  logic         host_req_valid;
  logic [57:0]  host_req_addr;
  logic [7:0]   host_req_tag;
  logic         host_req_ready;
  logic         host_cpl_valid;
  logic [7:0]   host_cpl_tag;
  logic [511:0] host_cpl_data;
  logic         host_cpl_ready;

  logic         fch_valid;
  logic [45:0]  fch_desc;
  logic         fch_ready;

  logic         hint_valid;
  logic [63:0]  hint_data;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  // ===========================================================================
  // Design
  // ===========================================================================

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
  // Reset and clock phase as the design sees them
  // ===========================================================================

  logic core_first_stage  = 0;
  logic core_second_stage = 0;
  logic ring_first_stage  = 0;
  logic ring_second_stage = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      {core_first_stage, core_second_stage} <= 2'b00;
    else
      {core_first_stage, core_second_stage} <= {1'b1, core_first_stage};

  always @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n)
      {ring_first_stage, ring_second_stage} <= 2'b00;
    else
      {ring_first_stage, ring_second_stage} <= {1'b1, ring_first_stage};

  logic       checking        = 0;
  logic       core_reset_edge = 1;
  logic       ring_reset_edge = 1;
  logic       half_edge       = 0;
  logic       quarter_edge    = 0;
  logic [1:0] phase           = 0;
  logic [2:0] core_seen_by_ring = 3'b111;
  logic       sweep_running   = 0;
  logic       ring_reset_next;
  logic       core_reset_now;

  assign core_reset_now  = !rst_core_n || !core_second_stage;
  assign ring_reset_next = !rst_ring_n || !ring_second_stage;

  // The design loads its divider phase from div_sync only while in reset
  always @(posedge clk_core) begin
    core_cycle++;
    core_reset_edge = !rst_core_n || !core_second_stage;
    if (core_reset_edge && !model.core_in_reset)
      model.reset_core();
    if (model.core_in_reset && !core_reset_edge)
      model.core_reset_end = core_cycle;
    model.core_in_reset = core_reset_edge;
    sweep_running       = checking && !core_reset_edge && core_cycle < model.core_reset_end + SWEEP_CYCLES - 4;
    if (div_sync && core_reset_edge)
      phase = 0;
    else
      phase = phase + 2'd1;
    half_edge    = !phase[0];
    quarter_edge = phase == 2'd0;
  end

  realtime core_reset_fall = -1000.0;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_reset_edge   = !rst_ring_n || !ring_second_stage;
    core_seen_by_ring = {core_seen_by_ring[1:0], core_reset_now};
  end

  // ===========================================================================
  // div_sync
  // ===========================================================================

  bit div_sync_quiet   = 0;
  bit rephase_request  = 0;
  int rephase_at       = 0;
  bit mismatch_request = 0;

  always @(negedge clk_core) begin
    div_sync = 0;
    if (rephase_request && core_reset_now && rst_core_n == 0) begin
      if (phase == 2'(rephase_at)) begin
        div_sync        = 1;
        rephase_request = 0;
      end
    end else if (mismatch_request && !core_reset_now && phase == 2'd1) begin
      div_sync         = 1;
      mismatch_request = 0;
      model.status_mismatch = 1;
    end else if (phase == 2'd3 && (!div_sync_quiet || core_reset_now)) begin
      div_sync = 1;
    end
  end

  // ===========================================================================
  // Bus models
  // ===========================================================================

  txp_host_model u_host (
    .clk_core        (clk_core),
    .checking        (checking),
    .core_reset_edge (core_reset_edge),
    .core_reset_now  (core_reset_now),
    .half_edge       (half_edge),
    .sweep_running   (sweep_running),
    .host_req_ready  (host_req_ready),
    .host_req_valid  (host_req_valid),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_data   (host_cpl_data),
    .host_cpl_ready  (host_cpl_ready)
  );

  txp_fetch_sink u_fetch (
    .clk_core        (clk_core),
    .checking        (checking),
    .half_edge       (half_edge),
    .core_reset_edge (core_reset_edge),
    .core_reset_now  (core_reset_now),
    .fch_valid       (fch_valid),
    .fch_desc        (fch_desc),
    .fch_ready       (fch_ready)
  );

  txp_hint_driver u_hint (
    .clk_core        (clk_core),
    .checking        (checking),
    .quarter_edge    (quarter_edge),
    .core_reset_edge (core_reset_edge),
    .hint_valid      (hint_valid),
    .hint_data       (hint_data)
  );

  txp_ring_master u_ring (
    .clk_ring        (clk_ring),
    .checking        (checking),
    .ring_reset_edge (ring_reset_edge),
    .ring_reset_next (ring_reset_next),
    .core_reset_held (&core_seen_by_ring),
    .core_reset_now  (core_reset_now),
    .core_reset_fall (core_reset_fall),
    .core_period     (core_period),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ===========================================================================
  // Checks on every cycle
  // ===========================================================================

  longint watchdog_cycles = 400000;

  always @(negedge clk_core) begin
    scan_in = 16'(rng.next());
    if (checking && scan_out != 0)
      fail($sformatf("scan_out %h not low in functional mode", scan_out));
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still running after %0d core cycles", watchdog_cycles));
      $finish;
    end
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(negedge clk_ring);
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    u_ring.write_register(address, data);
  endtask

  task automatic read_register(bit [7:0] address, output bit [15:0] value);
    u_ring.read_register(address, value);
  endtask

  task automatic check_register(bit [7:0] address);
    bit [15:0] value;
    u_ring.read_register(address, value);
  endtask

  // The ring carries one access at a time, so a read makes every earlier
  // write take effect before it returns.
  task automatic fence();
    check_register(REG_ID);
  endtask

  task automatic set_register(bit [7:0] address, bit [15:0] data);
    case (address)
      REG_QUEUE:      if (model.queue_register == data[11:0]) return;
      REG_INDEX:      if (model.index_register == data) return;
      REG_SIZE:       if (model.size_register == data[3:0]) return;
      REG_SCHED_LINE: if (model.sched_line == data[7:0]) return;
      default:
        if (address >= REG_SCHED_DATA0 && address <= REG_SCHED_DATA0 + 3 &&
            model.sched_data[address - REG_SCHED_DATA0] == data)
          return;
    endcase
    write_register(address, data);
  endtask

  // Resets are asserted 0.2 ns after a falling clk_core edge, so that no model
  // samples a port in the same time step as the reset gates it.
  task automatic core_reset_pulse(real length_ns);
    #0.2;
    if (verbose)
      note($sformatf("core reset at ring cycle %0d", ring_cycle));
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    #0.2;
    if (verbose)
      note($sformatf("ring reset at ring cycle %0d", ring_cycle));
    rst_ring_n = 0;
    #(length_ns);
    rst_ring_n = 1;
  endtask

  task automatic wait_sweep();
    while (core_reset_edge)
      @(negedge clk_core);
    core_cycles(SWEEP_CYCLES + 16);
  endtask

  // Both resets are held from time zero
  task automatic start_up(int engine);
    #(20 * core_period);
    checking = 1;
    #100;
    rst_ring_n = 1;
    #7.3;
    rst_core_n = 1;
    wait_sweep();
    write_register(REG_ENGINE, 16'(engine));
  endtask

  // ===========================================================================
  // Schedules
  // ===========================================================================

  bit [51:0] line_base = 52'h0_1234_5600;

  function automatic bit [63:0] schedule_entry(bit [51:0] address, bit [3:0] divider, bit enable);
    return {7'(rng.next()), enable, divider, address};
  endfunction

  task automatic write_schedule(int line, bit [63:0] entry);
    set_register(REG_SCHED_LINE, 16'(line));
    for (int word = 0; word < 4; word++)
      set_register(REG_SCHED_DATA0 + 8'(word), entry[16 * word +: 16]);
    write_register(REG_COMMAND, 16'(CMD_SCHED_WRITE));
  endtask

  // The acknowledge of a swap waits for the wrap, so the fence returns after it
  task automatic swap_schedules();
    u_host.stale_window_all(1);
    write_register(REG_COMMAND, 16'(CMD_SWAP));
    fence();
    u_host.stale_window_all(0);
    check_register(REG_STATUS);
  endtask

  // Every line gets the memory of its own in both schedules, so a swap
  // between two loads with the same addresses moves nothing.
  task automatic load_schedule(int first_line, int last_line, bit [3:0] divider);
    for (int line = first_line; line <= last_line; line++)
      write_schedule(line, schedule_entry(line_base + 52'(line), divider, 1'b1));
    swap_schedules();
  endtask

  // ===========================================================================
  // Driver side of the queues
  // ===========================================================================

  task automatic write_memory(int queue, bit [15:0] value);
    bit [63:0] entry;
    for (int which = 0; which < 2; which++) begin
      entry = model.schedule[which][queue >> 4];
      if (entry[56])
        u_host.write_index(entry[51:0], queue & 15, value);
    end
  endtask

  function automatic bit line_polled(int line);
    return model.line_enabled(line);
  endfunction

  task automatic post(int queue, bit [15:0] value, bit to_memory, bit to_hint);
    if (to_memory) begin
      write_memory(queue, value);
      model.present(queue, value, line_polled(queue >> 4));
    end
    if (to_hint)
      u_hint.send({model.engine, 12'(queue)}, value);
  endtask

  // Next producer index within the ring, or the current one when it is full
  function automatic bit [15:0] next_index(int queue, bit fill);
    bit [15:0] room;
    room = model.publish_limit(queue) - model.highest[queue];
    if (room == 0 || room > 16'h8000)
      return model.highest[queue];
    if (fill)
      return model.highest[queue] + room;
    return model.highest[queue] + 16'(rng.range(1, int'(room)));
  endfunction

  task automatic hold_queue(int queue);
    model.queue_busy[queue] = 1;
    while (u_hint.holds(queue))
      @(negedge clk_core);
  endtask

  task automatic activate(int queue, bit [15:0] index, bit [3:0] code);
    hold_queue(queue);
    write_memory(queue, index);
    set_register(REG_QUEUE, 16'(queue));
    set_register(REG_INDEX, index);
    set_register(REG_SIZE, 16'(code));
    u_host.stale_window(queue >> 4, 1);
    write_register(REG_COMMAND, 16'(CMD_ACTIVATE));
    fence();
    u_host.stale_window(queue >> 4, 0);
    model.queue_busy[queue] = 0;
  endtask

  // Reactivation at the last published index, read once the queue is held
  task automatic activate_again(int queue, bit [3:0] code);
    hold_queue(queue);
    activate(queue, model.highest[queue], code);
  endtask

  task automatic deactivate(int queue);
    hold_queue(queue);
    set_register(REG_QUEUE, 16'(queue));
    u_host.stale_window(queue >> 4, 1);
    write_register(REG_COMMAND, 16'(CMD_DEACTIVATE));
    fence();
    u_host.stale_window(queue >> 4, 0);
    model.queue_busy[queue] = 0;
  endtask

  // Activates many queues at one index and size, with one fence at the end
  task automatic activate_bulk(int queues [$], bit [15:0] index, bit [3:0] code);
    foreach (queues[position]) begin
      hold_queue(queues[position]);
      write_memory(queues[position], index);
      u_host.stale_window(queues[position] >> 4, 1);
    end
    set_register(REG_INDEX, index);
    set_register(REG_SIZE, 16'(code));
    foreach (queues[position]) begin
      set_register(REG_QUEUE, 16'(queues[position]));
      write_register(REG_COMMAND, 16'(CMD_ACTIVATE));
    end
    fence();
    foreach (queues[position]) begin
      u_host.stale_window(queues[position] >> 4, 0);
      model.queue_busy[queues[position]] = 0;
    end
  endtask

  // Beats with one-shot indices stop first, and those already on their way land
  task automatic wait_quiet(int limit, string where);
    int waited;
    u_host.one_shot_percent = 0;
    core_cycles(400);
    waited = 0;
    while (model.pending_queues() != 0 && waited < limit) begin
      core_cycles(64);
      waited += 64;
    end
    core_cycles(256);
    void'(model.check_quiet(where));
  endtask

  task automatic check_counters();
    for (int address = REG_UNEXPECTED; address <= REG_LATE; address++)
      check_register(8'(address));
    check_register(REG_LOST_LINE);
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  // Polls at full rate come exactly two cycles apart, also across the wrap
  task automatic measure_polling(int walks);
    int first;
    int last;
    int seen;
    first = -1;
    last  = -1;
    seen  = 0;
    for (int position = 0; position < u_host.log_tag.size(); position++) begin
      if (u_host.log_tag[position] != 0)
        continue;
      if (first < 0) begin
        first = position;
      end else begin
        seen++;
        if (seen == walks)
          last = position;
      end
    end
    if (first < 0 || last < 0) begin
      fail("polling phase logged too few walks");
      return;
    end
    for (int position = first + 1; position <= last; position++)
      if (u_host.log_cycle[position] - u_host.log_cycle[position - 1] != 2)
        fail($sformatf("poll of line %0d came %0d cycles after the previous one at full rate",
                       u_host.log_tag[position], u_host.log_cycle[position] - u_host.log_cycle[position - 1]));
    $display("FIGURE core_cycles_per_line %.3f",
             real'(u_host.log_cycle[last] - u_host.log_cycle[first]) / real'(last - first));
  endtask

  // Steps of one leave room in every ring, so a poll never finds a dense
  // queue full while its last take still waits in the records.
  task automatic refill_dense(int dense_lines);
    bit [15:0] room;
    for (int queue = 0; queue < dense_lines * LANES; queue++) begin
      room = model.publish_limit(queue) - model.highest[queue];
      if (room != 0 && room <= 16'h8000)
        post(queue, model.highest[queue] + 16'd1, 1, 0);
    end
  endtask

  task automatic feed_until(longint target, int dense_lines);
    while (u_fetch.accepted < target) begin
      if (core_cycle % 32 == 0)
        refill_dense(dense_lines);
      @(negedge clk_core);
    end
  endtask

  // Polling and fetching at once over a dense backlog
  task automatic measure_combined(int dense_lines);
    int     lead;
    int     window;
    longint start_accepted;
    longint first_half;
    longint first_cycle;
    longint first_beats;
    longint first_requests;
    longint slots;
    longint cycles;
    longint beats;
    longint requests;

    // Backlog built with the fetch port stopped
    u_fetch.hold_low = 1;
    refill_dense(dense_lines);
    core_cycles(3 * LINES * 2);

    // Revisits come every sixteen descriptors once the first record filled
    // while the port was stopped has left. The window starts and ends halfway
    // between two revisits and closes before the backlog runs out.
    lead             = LANES + LANES / 2;
    window           = (dense_lines - 4) * LANES;
    start_accepted   = u_fetch.accepted;
    u_fetch.hold_low = 0;
    feed_until(start_accepted + longint'(lead), dense_lines);
    first_half     = u_fetch.last_accept_half;
    first_cycle    = core_cycle;
    first_beats    = u_host.beat_total;
    first_requests = u_host.request_total;
    feed_until(start_accepted + longint'(lead + window), dense_lines);
    slots    = u_fetch.last_accept_half - first_half;
    cycles   = core_cycle - first_cycle;
    beats    = u_host.beat_total - first_beats;
    requests = u_host.request_total - first_requests;
    note($sformatf("combined load: %0d descriptors, %0d beats and %0d requests in %0d slots",
                   window, beats, requests, slots));

    // Figures
    $display("FIGURE combined_core_cycles_per_line %.3f", real'(cycles) / real'(beats));
    $display("FIGURE combined_polls_per_16_slots %.3f", 16.0 * real'(beats) / real'(slots));
    $display("FIGURE combined_half_cycles_per_fetch %.3f", real'(slots) / real'(window));

    // Checks
    if (slots != longint'(window))
      fail($sformatf("combined load: %0d descriptors took %0d clk_half cycles", window, slots));
    // A revisit near either end of the window may fall inside or outside it,
    // so one beat either way is allowed.
    if (16 * beats < 14 * slots - 16 || 16 * beats > 14 * slots + 16)
      fail($sformatf("combined load: %0d beats in %0d slots, expected 14 of 16", beats, slots));
  endtask

  task automatic run_workload();
    int        dense_lines;
    int        sparse_first;
    int        queue;
    int        line;
    int        count;
    longint    first_half;
    longint    last_half;
    longint    start_accepted;
    int        total;
    bit [15:0] index;

    watchdog_cycles = 300000;
    start_up(1);
    load_schedule(0, LINES - 1, 4'd0);

    // Sixteen dense lines with every queue active, and one queue on each line from 64 up
    step("Sixteen dense lines with every queue active, and one queue on each line from 64 up");
    dense_lines  = 16;
    sparse_first = 64;
    for (int line = 0; line < dense_lines; line++)
      for (int lane = 0; lane < LANES; lane++)
        activate(line * LANES + lane, 16'(rng.next()), 4'd6);
    for (int line = sparse_first; line < LINES; line++)
      activate(line * LANES + (line % LANES), 16'(rng.next()), 4'd9);
    note($sformatf("workload: %0d queues active", dense_lines * LANES + LINES - sparse_first));

    // Polling with no fetch demand, over four whole walks
    step("Polling with no fetch demand, over four whole walks");
    u_host.latency_low  = 10;
    u_host.latency_high = 10;
    u_host.gap_percent  = 0;
    u_host.reorder      = 0;
    count = u_host.request_count[0];
    while (u_host.request_count[0] != count + 1)
      @(negedge clk_core);
    u_host.log_tag.delete();
    u_host.log_cycle.delete();
    u_host.logging = 1;
    while (u_host.request_count[0] != count + 6)
      @(negedge clk_core);
    u_host.logging = 0;
    measure_polling(4);

    // Dense backlog, built with the fetch port stopped
    step("Dense backlog, built with the fetch port stopped");
    u_fetch.hold_low = 1;
    total = 0;
    for (int line = 0; line < dense_lines; line++)
      for (int lane = 0; lane < LANES; lane++) begin
        queue = line * LANES + lane;
        post(queue, next_index(queue, 0), 1, 0);
        total++;
      end
    core_cycles(3 * LINES * 2);
    start_accepted   = u_fetch.accepted;
    u_fetch.hold_low = 0;
    while (u_fetch.accepted != start_accepted + 1)
      @(negedge clk_core);
    first_half = u_fetch.last_accept_half;
    while (u_fetch.accepted != start_accepted + longint'(total))
      @(negedge clk_core);
    last_half = u_fetch.last_accept_half;
    $display("FIGURE half_cycles_per_fetch %.3f", real'(last_half - first_half) / real'(total - 1));

    // Sparse backlog, one queue on each line
    step("Sparse backlog, one queue on each line");
    u_fetch.hold_low = 1;
    total = 0;
    for (int line = sparse_first; line < LINES; line++) begin
      queue = line * LANES + (line % LANES);
      post(queue, next_index(queue, 0), 1, 0);
      total++;
    end
    core_cycles(3 * LINES * 2);
    start_accepted   = u_fetch.accepted;
    u_fetch.hold_low = 0;
    while (u_fetch.accepted != start_accepted + 1)
      @(negedge clk_core);
    first_half = u_fetch.last_accept_half;
    while (u_fetch.accepted != start_accepted + longint'(total))
      @(negedge clk_core);
    last_half = u_fetch.last_accept_half;
    $display("FIGURE half_cycles_per_fetch_sparse %.3f", real'(last_half - first_half) / real'(total - 1));

    // Mixed load with hints, for activity
    step("Mixed load with hints, for activity");
    for (int round = 0; round < 400; round++) begin
      if (rng.chance(50)) begin
        queue = rng.range(0, dense_lines * LANES - 1);
      end else begin
        line  = rng.range(sparse_first, LINES - 1);
        queue = line * LANES + line % LANES;
      end
      index = next_index(queue, rng.chance(10));
      post(queue, index, 1, rng.chance(30));
      core_cycles(rng.range(0, 6));
    end
    wait_quiet(20000, "workload");
    check_counters();

    // Dense backlog while polling refills it
    step("Dense backlog while polling refills it");
    measure_combined(dense_lines);
    wait_quiet(20000, "combined load");
    check_counters();
  endtask

  // ===========================================================================
  // Shared steps of the directed tests
  // ===========================================================================

  function automatic void step(string what);
    if (verbose)
      note(what);
  endfunction

  task automatic wait_fetched(int queue, bit [15:0] index, int limit, string what);
    int waited;
    waited = 0;
    while (model.next_first[queue] != index && waited < limit) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.next_first[queue] != index)
      fail($sformatf("%s: queue %s fetched up to %h, expected %h", what, queue_name(queue), model.next_first[queue], index));
  endtask

  task automatic wait_held(int line, int limit);
    int waited;
    waited = 0;
    while (!u_host.held[line] && waited < limit) begin
      core_cycles(4);
      waited += 4;
    end
    if (!u_host.held[line])
      fail($sformatf("line %0d was not requested within %0d cycles", line, limit));
  endtask

  task automatic wait_request(int line, int limit, string what);
    int unsigned earlier;
    int          waited;
    earlier = u_host.request_count[line];
    waited  = 0;
    while (u_host.request_count[line] == earlier && waited < limit) begin
      core_cycles(4);
      waited += 4;
    end
    if (u_host.request_count[line] == earlier)
      fail($sformatf("%s: line %0d not polled within %0d cycles", what, line, limit));
  endtask

  task automatic wait_hints();
    while (!u_hint.idle())
      @(negedge clk_core);
    core_cycles(8);
  endtask

  task automatic clear_rejected();
    write_register(REG_STATUS, 16'h0010);
    check_register(REG_STATUS);
  endtask

  function automatic bit [255:0] line_indices(int line);
    bit [255:0] indices;
    for (int lane = 0; lane < LANES; lane++)
      indices[16 * lane +: 16] = model.highest[line * LANES + lane];
    return indices;
  endfunction

  // The line may be polled again as soon as the command acts, before the fence returns
  task automatic release_line(int line);
    release_line_only(line);
    fence();
  endtask

  task automatic release_line_only(int line);
    bit was_lost;
    set_register(REG_QUEUE, 16'(line * LANES));
    was_lost = u_host.lost[line];
    u_host.release_sent[line] = 1;
    write_register(REG_COMMAND, 16'(CMD_RELEASE));
    if (was_lost && u_host.lost[line])
      u_host.line_released(line);
    u_host.release_sent[line] = 0;
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  int traffic_queues [$];
  bit traffic_running;

  task automatic traffic_ring();
    int        choice;
    int        queue;
    bit [7:0]  address;
    bit [7:0]  readable [$];
    readable = '{REG_ID, REG_ENGINE, REG_QUEUE, REG_INDEX, REG_SIZE, REG_STATUS, REG_SCHED_LINE,
                 REG_SCHED_DATA0, REG_SCHED_DATA0 + 8'd1, REG_SCHED_DATA0 + 8'd2, REG_SCHED_DATA0 + 8'd3,
                 REG_TICK, REG_UNEXPECTED, REG_STALE, REG_TIMEOUT, REG_LATE, 8'h0D, 8'h15, 8'h3F, 8'h80};
    while (traffic_running) begin
      choice = rng.range(0, 99);
      queue  = traffic_queues[rng.below(traffic_queues.size())];
      if (choice < 30) begin
        address = readable[rng.below(readable.size())];
        check_register(address);
      end else if (choice < 40) begin
        write_register(rng.chance(50) ? REG_INDEX : REG_SIZE, 16'(rng.next()));
      end else if (model.queue_busy[queue]) begin
        core_cycles(1);
      end else if (choice < 55) begin
        if (model.state[queue] == QUEUE_OPEN)
          deactivate(queue);
      end else if (choice < 75) begin
        if (model.state[queue] == QUEUE_IDLE)
          activate(queue, 16'(rng.next()), 4'(rng.range(0, MAX_CODE)));
      end else if (choice < 82) begin
        if (model.state[queue] == QUEUE_OPEN)
          activate_again(queue, 4'(rng.range(0, MAX_CODE)));
      end else if (choice < 92) begin
        if (model.state[queue] == QUEUE_OPEN && !model.queue_busy[queue] && model.code_sure[queue] < MAX_CODE) begin
          hold_queue(queue);
          set_register(REG_QUEUE, 16'(queue));
          set_register(REG_SIZE, 16'(model.code_sure[queue] + 1));
          write_register(REG_COMMAND, 16'(CMD_RING_SIZE));
          fence();
          model.queue_busy[queue] = 0;
        end
      end else begin
        send_unexpected();
      end
    end
  endtask

  // A beat for a line that neither schedule enables
  task automatic send_unexpected();
    int line;
    line = rng.range(0, LINES - 1);
    if (!model.schedule[0][line][56] && !model.schedule[1][line][56])
      u_host.send_extra(line, 256'(rng.next()));
  endtask

  // An index past the ring stays in memory only briefly, and the queue is held
  // until every read that may have seen it has returned, so that the queue
  // cannot catch up with it.
  task automatic traffic_driver();
    int        queue;
    bit [15:0] index;
    int        choice;
    longint    restored;
    while (traffic_running) begin
      queue = traffic_queues[rng.below(traffic_queues.size())];
      if (model.state[queue] != QUEUE_OPEN || model.queue_busy[queue]) begin
        core_cycles(1);
        continue;
      end
      choice = rng.range(0, 99);
      if (choice < 5) begin
        model.queue_busy[queue] = 1;
        index = model.garbage_index(queue, rng.range(0, 2000));
        post(queue, index, line_polled(queue >> 4), 1);
        core_cycles(rng.range(0, 40));
        write_memory(queue, model.highest[queue]);
        restored = core_cycle;
        while (u_hint.holds(queue) || (u_host.in_flight[queue >> 4] && u_host.issue_cycle[queue >> 4] <= restored))
          @(negedge clk_core);
        model.queue_busy[queue] = 0;
      end else if (choice < 10) begin
        u_hint.send({model.engine + 2'(rng.range(1, 3)), 12'(queue)}, next_index(queue, 1));
      end else begin
        index = next_index(queue, rng.chance(15));
        if (!line_polled(queue >> 4))
          post(queue, index, 0, 1);
        else
          post(queue, index, rng.chance(80), rng.chance(30));
      end
      if (u_hint.queue_of.size() > 8)
        while (u_hint.queue_of.size() >= 4)
          @(negedge clk_core);
      core_cycles(rng.range(0, 12));
    end
  endtask

  task automatic traffic_patterns();
    while (traffic_running) begin
      u_host.latency_low     = rng.range(1, 8);
      u_host.latency_high    = u_host.latency_low + rng.range(0, 200);
      u_host.reorder         = rng.chance(60);
      u_host.gap_percent     = rng.chance(50) ? 0 : rng.range(1, 40);
      u_host.ready_percent   = rng.chance(50) ? 100 : rng.range(30, 99);
      u_host.sample_late     = rng.chance(30);
      u_host.one_shot_percent = rng.chance(50) ? 0 : rng.range(5, 40);
      u_fetch.ready_percent  = rng.chance(40) ? 100 : rng.range(10, 99);
      u_fetch.hold_low       = rng.chance(10);
      u_ring.background_percent = rng.range(0, 70);
      u_ring.probe_percent      = rng.range(0, 50);
      core_cycles(rng.range(500, 3000));
    end
    u_fetch.hold_low = 0;
  endtask

  // Random lines with addresses that vary in every field
  task automatic random_schedule(int percent);
    bit [51:0] address;
    bit [35:0] group;
    for (int line = 0; line < LINES; line++) begin
      if (line % 32 == 0)
        group = 36'(rng.next());
      if (!rng.chance(percent))
        continue;
      address = {group, 16'(rng.next())};
      write_schedule(line, schedule_entry(address, 4'd0, 1'b1));
    end
    swap_schedules();
  endtask

  task automatic run_traffic();
    int line;
    watchdog_cycles = 260000;
    start_up(rng.range(0, 3));
    random_schedule(35);
    traffic_queues.delete();
    for (int count = 0; count < 120; count++) begin
      line = rng.range(0, LINES - 2);
      traffic_queues.push_back(line * LANES + rng.range(0, LANES - 1));
    end
    foreach (traffic_queues[position])
      if (model.state[traffic_queues[position]] == QUEUE_IDLE)
        activate(traffic_queues[position], 16'(rng.next()), 4'(rng.range(0, MAX_CODE)));
    u_host.latency_low  = 4;
    u_host.latency_high = 60;

    traffic_running = 1;
    fork
      traffic_ring();
      traffic_driver();
      traffic_patterns();
      begin
        core_cycles(60000);
        traffic_running = 0;
      end
    join

    u_fetch.ready_percent     = 100;
    u_fetch.hold_low          = 0;
    u_host.ready_percent      = 100;
    u_ring.background_percent = 10;
    wait_hints();
    wait_quiet(40000, "traffic");
    check_counters();
    note($sformatf("traffic: %0d descriptors, %0d requests, %0d frames forwarded, %0d accesses",
                   model.descriptors, u_host.request_total, u_ring.forwarded, u_ring.taken_count));
  endtask

  // ===========================================================================
  // Lane rule
  // ===========================================================================

  task automatic run_lanes();
    int        queue;
    int        rejected_queue;
    int        category;
    bit [15:0] jumps [2 * LANES];
    bit [15:0] index;
    bit [3:0]  code;
    watchdog_cycles = 200000;
    start_up(3);
    load_schedule(0, 15, 4'd0);

    // Full ring at the largest size, and the index one past it
    step("Full ring at the largest size, and the index one past it");
    queue = 3 * LANES + 5;
    activate(queue, 16'h1000, 4'd14);
    post(queue, 16'h5001, 0, 1);
    wait_hints();
    core_cycles(200);
    post(queue, 16'h5000, 1, 1);
    wait_fetched(queue, 16'h5000, 400, "full ring of 16384");

    // A poll from before a hint-driven take must not rewind the queue
    step("A poll from before a hint-driven take must not rewind the queue");
    u_host.hold_next(3);
    wait_held(3, 2000);
    post(queue, 16'h9000, 0, 1);
    wait_fetched(queue, 16'h9000, 400, "second full ring");
    u_host.release_read(3, 0, '0);
    core_cycles(400);
    post(queue, 16'h9000, 1, 0);
    wait_quiet(2000, "stale poll after a take");

    // Codes above 14 are rejected
    step("Codes above 14 are rejected");
    rejected_queue = 4 * LANES + 2;
    write_memory(rejected_queue, 16'h0200);
    set_register(REG_QUEUE, 16'(rejected_queue));
    set_register(REG_INDEX, 16'h0200);
    set_register(REG_SIZE, 16'd15);
    write_register(REG_COMMAND, 16'(CMD_ACTIVATE));
    fence();
    check_register(REG_STATUS);
    u_hint.send({model.engine, 12'(rejected_queue)}, 16'h0201);
    write_memory(rejected_queue, 16'h0203);
    core_cycles(1200);
    clear_rejected();
    set_register(REG_QUEUE, 16'(queue));
    write_register(REG_COMMAND, 16'(CMD_RING_SIZE));
    fence();
    check_register(REG_STATUS);
    clear_rejected();
    post(queue, 16'hD000, 1, 1);
    wait_fetched(queue, 16'hD000, 400, "full ring after a rejected size");

    // A smaller ring takes effect at once
    step("A smaller ring takes effect at once");
    set_register(REG_SIZE, 16'd2);
    write_register(REG_COMMAND, 16'(CMD_RING_SIZE));
    fence();
    post(queue, 16'hD005, 1, 1);
    wait_hints();
    core_cycles(800);
    post(queue, 16'hD004, 1, 0);
    wait_fetched(queue, 16'hD004, 1200, "full ring of 4");

    // Random jumps on every lane of two lines against the reference model
    step("Random jumps on every lane of two lines against the reference model");
    for (int lane = 0; lane < 2 * LANES; lane++)
      activate(5 * LANES + lane, 16'(rng.next()), 4'(rng.range(0, MAX_CODE)));
    // Memory changes first, and hints follow once every read that saw the old
    // indices has returned.
    for (int round = 0; round < 24; round++) begin
      for (int lane = 0; lane < 2 * LANES; lane++) begin
        queue    = 5 * LANES + lane;
        code     = model.code_sure[queue];
        category = rng.range(0, 9);
        case (category)
          0:       index = model.next_first[queue] + 16'(ring_size(code));
          1:       index = model.next_first[queue] + 16'(ring_size(code)) + 16'd1;
          2:       index = model.next_first[queue] - 16'(rng.range(0, 3000));
          3:       index = model.next_first[queue] + 16'(ring_size(code)) + 16'(rng.range(1, 30000));
          default: index = model.next_first[queue] + 16'(rng.range(1, ring_size(code)));
        endcase
        jumps[lane] = index;
        post(queue, index, 1, 0);
      end
      core_cycles(64);
      for (int lane = 0; lane < 2 * LANES; lane++)
        if (rng.chance(40))
          post(5 * LANES + lane, jumps[lane], 0, 1);
      wait_hints();
      wait_quiet(3000, $sformatf("lane round %0d", round));
    end
    check_counters();
  endtask

  // ===========================================================================
  // Reads in flight: stale, unexpected, late and lost
  // ===========================================================================

  task automatic run_reads();
    int         queue;
    bit [51:0]  old_address;
    bit [51:0]  new_address;
    bit [255:0] indices;
    watchdog_cycles = 220000;
    start_up(1);
    load_schedule(0, 31, 4'd0);
    for (int line = 4; line < 16; line++)
      for (int lane = 0; lane < 4; lane++)
        activate(line * LANES + lane * 3, 16'(rng.next()), 4'd8);

    // Reactivation against a read in flight: the old beat is stale
    step("Reactivation against a read in flight: the old beat is stale");
    queue = 5 * LANES + 3;
    activate(queue, 16'h0000, 4'd8);
    post(queue, 16'h0040, 1, 0);
    wait_fetched(queue, 16'h0040, 2000, "first ring of queue 5.3");
    deactivate(queue);
    u_host.hold_next(5);
    wait_held(5, 2000);
    activate(queue, 16'h0000, 4'd8);
    u_host.release_read(5, 1, {u_host.snapshot[5][255:64], 16'h0040, u_host.snapshot[5][47:0]});
    core_cycles(600);
    wait_quiet(2000, "stale completion after a reactivation");
    check_register(REG_STALE);
    post(queue, 16'h0010, 1, 0);
    wait_fetched(queue, 16'h0010, 2000, "queue 5.3 after its reactivation");

    // Swap against a read in flight: line 6 moves to a new address
    step("Swap against a read in flight: line 6 moves to a new address");
    old_address = model.schedule[model.active_schedule][6][51:0];
    new_address = old_address ^ 52'h8_0000_0000_0000;
    for (int line = 0; line < 32; line++)
      write_schedule(line, schedule_entry(line == 6 ? new_address : model.schedule[model.active_schedule][line][51:0], 4'd0, 1'b1));
    u_host.memory[new_address] = u_host.memory[old_address];
    u_host.hold_next(6);
    wait_held(6, 2000);
    swap_schedules();
    indices = line_indices(6);
    for (int lane = 0; lane < LANES; lane++)
      indices[16 * lane +: 16] = indices[16 * lane +: 16] + 16'd3;
    u_host.release_read(6, 1, indices);
    core_cycles(600);
    wait_quiet(2000, "stale completion after a swap");
    check_register(REG_STALE);

    // A beat with no read in flight
    step("A beat with no read in flight");
    u_host.send_extra(200, '1);
    core_cycles(100);
    check_register(REG_UNEXPECTED);

    // A slow read inside three age periods is applied
    step("A slow read inside three age periods is applied");
    write_register(REG_TICK, 16'd300);
    queue = 12 * LANES;
    u_host.hold_next(12);
    wait_held(12, 2000);
    post(queue, next_index(queue, 0), 1, 0);
    core_cycles(550);
    u_host.release_read(12, 1, line_indices(12));
    wait_quiet(2000, "slow read");
    check_register(REG_TIMEOUT);

    // Time-out, then the late completion is dropped and the line is polled again
    step("Time-out, then the late completion is dropped and the line is polled again");
    u_host.hold_next(12);
    wait_held(12, 2000);
    core_cycles(4 * 300 + 100);
    check_register(REG_TIMEOUT);
    check_register(REG_LOST_LINE);
    core_cycles(1000);
    indices = line_indices(12);
    indices[15:0] = indices[15:0] + 16'd2;
    u_host.release_read(12, 1, indices);
    wait_request(12, 1500, "line after its late completion");
    check_register(REG_LATE);
    post(queue, next_index(queue, 0), 1, 0);
    wait_quiet(3000, "after a late completion");

    // Time-out, then RELEASE lets the line be polled again
    step("Time-out, then RELEASE lets the line be polled again");
    u_host.hold_next(12);
    wait_held(12, 2000);
    core_cycles(4 * 300 + 100);
    check_register(REG_TIMEOUT);
    release_line(12);
    wait_request(12, 1500, "line after RELEASE");
    post(queue, next_index(queue, 0), 1, 0);
    wait_quiet(3000, "after RELEASE");

    // RELEASE of a line that is not lost is rejected
    step("RELEASE of a line that is not lost is rejected");
    release_line(13);
    check_register(REG_STATUS);
    clear_rejected();
    check_counters();
  endtask

  // ===========================================================================
  // Fetch arbiter: revisits, records, fairness and deactivation
  // ===========================================================================

  longint post_cycle  [LINES];
  longint fetch_cycle [LINES];

  // Round-robin revisits may pass no line that was surely pending. A line is
  // surely pending once its beat was applied after the post and five
  // descriptors have left since, which clears the three records and the port
  // of revisits chosen before it.
  function automatic bit surely_pending(int line, longint seen_cycle [$]);
    int later;
    if (post_cycle[line] <= fetch_cycle[line] || u_host.accepted_issue[line] <= post_cycle[line])
      return 0;
    later = 0;
    for (int position = seen_cycle.size() - 1; position >= 0 && later < 5; position--) begin
      if (seen_cycle[position] <= u_host.last_accept[line] + 10)
        break;
      later++;
    end
    return later >= 5;
  endfunction

  task automatic watch_fairness(longint stop_cycle);
    int     seen;
    int     previous;
    int     current;
    int     line;
    int     skipped;
    longint seen_cycle [$];
    seen     = u_fetch.log_desc.size();
    previous = -1;
    skipped  = 0;
    while (core_cycle < stop_cycle) begin
      @(negedge clk_core);
      while (seen < u_fetch.log_desc.size()) begin
        current = int'(u_fetch.log_desc[seen][11:4]);
        seen++;
        if (previous >= 0 && current != previous) begin
          line = (previous + 1) % LINES;
          while (line != current) begin
            if (surely_pending(line, seen_cycle)) begin
              skipped++;
              if (skipped <= 3)
                fail($sformatf("revisit passed pending line %0d (applied at cycle %0d) going from line %0d to %0d",
                               line, u_host.last_accept[line], previous, current));
            end
            line = (line + 1) % LINES;
          end
        end
        seen_cycle.push_back(core_cycle);
        fetch_cycle[current] = core_cycle;
        previous = current;
      end
    end
  endtask

  // Three records are filled from lines with sixteen queues while the port is
  // stopped, so no revisit can run while the other lines become pending. Once
  // the port starts, those lines must leave in line order after the last
  // filled line, wrapping round.
  task automatic round_robin_order(int fillers [$], int chosen [$]);
    int     expected [$];
    int     served [$];
    int     line;
    int     pointer;
    int     start;
    u_fetch.hold_low = 1;
    foreach (fillers[position])
      for (int lane = 0; lane < LANES; lane++)
        post(fillers[position] * LANES + lane, next_index(fillers[position] * LANES + lane, 0), 1, 0);
    core_cycles(2 * 2 * LINES);
    foreach (chosen[position])
      post(chosen[position] * LANES + chosen[position] % LANES,
           next_index(chosen[position] * LANES + chosen[position] % LANES, 0), 1, 0);
    core_cycles(2 * 2 * LINES + 64);
    start = u_fetch.log_desc.size();
    u_fetch.logging       = 1;
    u_fetch.ready_percent = rng.chance(50) ? 100 : 30;
    u_fetch.hold_low      = 0;
    wait_quiet(3000, "round-robin order");
    u_fetch.logging       = 0;
    u_fetch.ready_percent = 100;
    pointer = -1;
    served.delete();
    for (int position = start; position < u_fetch.log_desc.size(); position++) begin
      line = int'(u_fetch.log_desc[position][11:4]);
      if (line inside {fillers})
        pointer = line;
      else
        served.push_back(line);
    end
    chosen.sort();
    expected.delete();
    foreach (chosen[position])
      if (chosen[position] > pointer)
        expected.push_back(chosen[position]);
    foreach (chosen[position])
      if (chosen[position] <= pointer)
        expected.push_back(chosen[position]);
    step($sformatf("after line %0d the lines left as %p", pointer, served));
    if (served != expected)
      fail($sformatf("after line %0d the lines left as %p, expected %p", pointer, served, expected));
  endtask

  task automatic round_robin_random(int fair_lines [$]);
    int fillers [$];
    int chosen [$];
    int line;
    if (rng.chance(50))
      fillers = '{40 + rng.range(0, 2), 43 + rng.range(0, 1), 45 + rng.range(0, 2)};
    else
      fillers = '{248, 249 + rng.range(0, 1), 251 + rng.range(0, 1)};
    for (int count = rng.range(3, 48); count > 0; count--) begin
      line = fair_lines[rng.below(fair_lines.size())];
      if (!(line inside {chosen}))
        chosen.push_back(line);
    end
    round_robin_order(fillers, chosen);
  endtask

  // Slot edges at which host_cpl_ready was low
  bit count_closed = 0;
  int closed_edges = 0;

  always @(negedge clk_core)
    if (count_closed && !half_edge && !core_reset_now && !host_cpl_ready)
      closed_edges++;

  // The next read of every polled line waits until it is released, so that no
  // beat reaches the port meanwhile.
  task automatic hold_all_reads();
    int waited;
    bit all_held;
    for (int line = 0; line < LINES; line++)
      if (line_polled(line))
        u_host.hold_next(line);
    waited = 0;
    do begin
      core_cycles(4);
      waited += 4;
      all_held = 1;
      for (int line = 0; line < LINES; line++)
        if (line_polled(line) && !u_host.held[line])
          all_held = 0;
    end while (!all_held && waited < 4 * LINES);
    if (!all_held)
      fail($sformatf("reads of the polled lines not all held after %0d cycles", waited));
  endtask

  task automatic release_all_reads();
    for (int line = 0; line < LINES; line++)
      if (u_host.held[line])
        u_host.release_read(line, 0, '0);
  endtask

  // One hinted queue of the line, fetched before returning
  task automatic revisit_once(int line);
    int        queue;
    bit [15:0] index;
    queue = line * LANES + line % LANES;
    index = next_index(queue, 0);
    post(queue, index, 0, 1);
    wait_fetched(queue, index, 600, $sformatf("single revisit of line %0d", line));
    core_cycles(8);
  endtask

  // The next read of every polled line completes once it has been in flight
  // for the given number of core cycles.
  task automatic hold_every_read(int cycles);
    int remaining;
    int waited;
    for (int line = 0; line < LINES; line++)
      if (line_polled(line))
        u_host.hold_next(line);
    remaining = LINES;
    waited    = 0;
    while (remaining > 0) begin
      core_cycles(4);
      waited += 4;
      remaining = 0;
      for (int line = 0; line < LINES; line++) begin
        if (u_host.held[line] && core_cycle - u_host.issue_cycle[line] >= longint'(cycles))
          u_host.release_read(line, 0, '0);
        remaining += int'(u_host.withhold[line] || u_host.held[line]);
      end
      if (waited > cycles + 4 * LINES) begin
        fail($sformatf("%0d lines still held %0d cycles after the first hold", remaining, waited));
        return;
      end
    end
  endtask

  // Each lowest line is a right child at some level of the search tree, with
  // its left sibling empty, so a wrap must climb past an empty subtree.
  int wrap_lines [11][3] = '{
    '{  1,  64, 130}, '{  2,  17, 200}, '{  6,  33, 129}, '{ 13,  14, 190},
    '{ 27,  95, 161}, '{ 55,  56, 222}, '{102, 110, 240}, '{142, 147, 210},
    '{143, 144, 176}, '{128, 129, 201}, '{191, 193, 254}};

  task automatic run_fetch();
    int     queue;
    int     first_queue;
    int     second_queue;
    longint start;
    longint first_half;
    longint applied;
    longint released;
    longint acknowledged;
    int     total;
    bit [15:0] index;
    int     fair_lines [$];
    int     bulk [$];
    watchdog_cycles = 360000;
    start_up(2);
    load_schedule(0, LINES - 2, 4'd0);

    // Eight lines bring sixteen indices each while polling runs at full rate
    step("Eight lines bring sixteen indices each while polling runs at full rate");
    for (int line = 40; line < 48; line++)
      for (int lane = 0; lane < LANES; lane++)
        activate(line * LANES + lane, 16'(rng.next()), 4'd5);
    activate(255 * LANES + 7, 16'h7000, 4'd5);
    // The first descriptor follows the first beat that saw the posts within
    // a few slots, and the 128 queues then leave at one a clk_half cycle.
    core_cycles(1200);
    start = core_cycle;
    total = u_fetch.accepted;
    for (int line = 40; line < 48; line++)
      for (int lane = 0; lane < LANES; lane++)
        post(line * LANES + lane, next_index(line * LANES + lane, 0), 1, 0);
    applied = -1;
    while (u_fetch.accepted == total) begin
      @(negedge clk_core);
      for (int line = 40; line < 48; line++)
        if (applied < 0 && u_host.accepted_issue[line] > start)
          applied = u_host.last_accept[line];
    end
    first_half = u_fetch.last_accept_half;
    if (applied < 0 || core_cycle - applied > 64)
      fail($sformatf("first of eight busy lines fetched %0d cycles after its beat", core_cycle - applied));
    wait_quiet(3000, "eight busy lines");
    if (u_fetch.last_accept_half - first_half > 128 + 24)
      fail($sformatf("128 queues of eight busy lines took %0d clk_half cycles", u_fetch.last_accept_half - first_half));
    if (u_fetch.accepted - total != 128)
      fail($sformatf("eight busy lines gave %0d descriptors, expected 128", u_fetch.accepted - total));
    post(255 * LANES + 7, 16'h7011, 0, 1);
    wait_fetched(255 * LANES + 7, 16'h7011, 1000, "hinted queue on a disabled line");

    // One queue in two records leaves the port in fill order
    step("One queue in two records leaves the port in fill order");
    for (int lane = 0; lane < LANES; lane++)
      activate(9 * LANES + lane, 16'(rng.next()), 4'd7);
    u_fetch.hold_low = 1;
    for (int lane = 0; lane < LANES; lane++)
      post(9 * LANES + lane, next_index(9 * LANES + lane, 0), 1, 0);
    core_cycles(1200);
    post(9 * LANES + 15, next_index(9 * LANES + 15, 0), 0, 1);
    wait_hints();
    core_cycles(600);
    u_fetch.hold_low = 0;
    wait_quiet(2000, "one queue in two records");

    // More pending lines than records, two of them in one summary word
    step("More pending lines than records, two of them in one summary word");
    u_fetch.hold_low = 1;
    total = u_fetch.accepted;
    for (int line = 40; line < 48; line++)
      post(line * LANES + (line % LANES), next_index(line * LANES + (line % LANES), 0), 1, 0);
    core_cycles(1200);
    u_fetch.hold_low = 0;
    wait_quiet(1000, "revisits of adjacent lines");
    if (u_fetch.accepted - total != 8)
      fail($sformatf("eight pending lines gave %0d descriptors", u_fetch.accepted - total));

    // Deactivation while the port offers a descriptor of the queue
    step("Deactivation while the port offers a descriptor of the queue");
    first_queue  = 20 * LANES + 4;
    second_queue = 20 * LANES + 9;
    activate(first_queue, 16'h0100, 4'd6);
    activate(second_queue, 16'h0200, 4'd6);
    core_cycles(1200);
    u_fetch.hold_low = 1;
    post(first_queue, 16'h0108, 1, 0);
    post(second_queue, 16'h0204, 1, 0);
    core_cycles(1200);
    post(first_queue, 16'h0110, 0, 1);
    wait_hints();
    core_cycles(300);
    if (!fch_valid || fch_desc[11:0] != 12'(first_queue))
      fail($sformatf("port offers %h instead of a descriptor of queue %s", fch_desc, queue_name(first_queue)));
    acknowledged = 0;
    fork
      begin
        deactivate(first_queue);
        acknowledged = core_cycle;
      end
      begin
        core_cycles(1500);
        released = core_cycle;
        u_fetch.hold_low = 0;
      end
    join
    if (acknowledged < released)
      fail("deactivation acknowledged while the port still offered a descriptor of the queue");
    wait_quiet(2000, "deactivation with the port stopped");
    if (model.next_first[first_queue] != 16'h0108)
      fail($sformatf("queue %s fetched up to %h after its deactivation, expected 0108", queue_name(first_queue), model.next_first[first_queue]));

    // Reactivation and activation of an active queue start at the new index
    step("Reactivation and activation of an active queue start at the new index");
    activate(first_queue, 16'h0500, 4'd6);
    post(first_queue, 16'h0502, 1, 0);
    wait_fetched(first_queue, 16'h0502, 2000, "reactivated queue");
    u_fetch.hold_low = 1;
    post(second_queue, 16'h0210, 0, 1);
    wait_hints();
    core_cycles(300);
    post(second_queue, 16'h0220, 0, 1);
    wait_hints();
    core_cycles(300);
    fork
      activate(second_queue, 16'h0900, 4'd6);
      begin
        core_cycles(800);
        u_fetch.hold_low = 0;
      end
    join
    post(second_queue, 16'h0903, 1, 0);
    wait_fetched(second_queue, 16'h0903, 2000, "queue activated while active");

    // Fairness under full completion load, with a hinted queue on a disabled line
    step("Fairness under full completion load, with a hinted queue on a disabled line");
    bulk.delete();
    for (int line = 248; line < 253; line++)
      for (int lane = 0; lane < LANES; lane++)
        bulk.push_back(line * LANES + lane);
    activate_bulk(bulk, 16'(rng.next()), 4'd5);
    bulk.delete();
    for (int line = 0; line < LINES - 1; line++) begin
      queue = line * LANES + (line % LANES);
      if (line != 9 && line != 20 && model.state[queue] == QUEUE_IDLE) begin
        fair_lines.push_back(line);
        bulk.push_back(queue);
      end
    end
    activate_bulk(bulk, 16'(rng.next()), 4'd12);
    u_fetch.logging       = 1;
    u_fetch.ready_percent = 35;
    for (int line = 0; line < LINES; line++) begin
      post_cycle[line]  = -1;
      fetch_cycle[line] = -1;
    end
    fork
      watch_fairness(core_cycle + 24000);
      begin
        for (int round = 0; round < 3000; round++) begin
          queue = fair_lines[rng.below(fair_lines.size())];
          queue = queue * LANES + (queue % LANES);
          index = next_index(queue, 0);
          if (index != model.highest[queue]) begin
            post(queue, index, 1, 0);
            post_cycle[queue >> 4] = core_cycle;
          end
          if (round % 50 == 0)
            post(255 * LANES + 7, next_index(255 * LANES + 7, 0), 0, 1);
          core_cycles(rng.range(2, 12));
        end
      end
    join
    u_fetch.logging       = 0;
    u_fetch.ready_percent = 100;
    wait_hints();
    wait_quiet(4000, "fairness");

    // Exact round-robin order behind three full records
    step("Exact round-robin order behind three full records");
    for (int round = 0; round < 24; round++)
      round_robin_random(fair_lines);

    // Wrap to a lowest line that is a right child in the search tree
    step("Wrap to a lowest line that is a right child in the search tree");
    foreach (wrap_lines[position]) begin
      bulk.delete();
      for (int offset = 0; offset < 3; offset++)
        if (wrap_lines[position][offset] inside {fair_lines})
          bulk.push_back(wrap_lines[position][offset]);
      round_robin_order('{248, 250, 252}, bulk);
    end

    // host_cpl_ready stays high beside hints when no beat or slot is due
    step("host_cpl_ready stays high beside hints when no beat or slot is due");
    hold_all_reads();
    closed_edges = 0;
    count_closed = 1;
    total = 0;
    for (int line = 0; line < LINES - 1 && total < 32; line++) begin
      queue = line * LANES + (line + 5) % LANES;
      if (model.state[queue] == QUEUE_IDLE) begin
        post(queue, 16'(rng.next()), 0, 1);
        total++;
      end
    end
    wait_hints();
    count_closed = 0;
    if (closed_edges != 0)
      fail($sformatf("host_cpl_ready low at %0d slot edges beside %0d hints to idle queues", closed_edges, total));

    // A revisit costs one slot, also where the search wraps
    step("A revisit costs one slot, also where the search wraps");
    foreach (wrap_lines[position]) begin
      if (!(wrap_lines[position][0] inside {fair_lines}))
        continue;
      revisit_once(254);
      closed_edges = 0;
      count_closed = 1;
      revisit_once(wrap_lines[position][0]);
      count_closed = 0;
      if (closed_edges != 1)
        fail($sformatf("revisit of line %0d after line 254 closed host_cpl_ready at %0d slot edges", wrap_lines[position][0], closed_edges));
    end
    release_all_reads();
    wait_quiet(2000, "after the slot count");

    // Reads of every line held for two and a half age periods are applied
    step("Reads of every line held for two and a half age periods are applied");
    // The first tick at the new period can come up to one old period later
    write_register(REG_TICK, 16'd300);
    core_cycles(4200);
    hold_every_read(750);
    wait_quiet(2000, "reads held inside the time-out");
    check_counters();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  int reset_queues [$];

  task automatic load_lines(int lines [$]);
    foreach (lines[position])
      write_schedule(lines[position], schedule_entry(line_base + 52'(lines[position]), 4'd0, 1'b1));
    swap_schedules();
  endtask

  // Lines at both ends of the table, so that the sweep's first and last words hold active queues
  task automatic configure_for_resets(int engine);
    int lines [$];
    write_register(REG_ENGINE, 16'(engine));
    lines.delete();
    for (int line = 0; line < 24; line++)
      lines.push_back(line);
    for (int line = 248; line < LINES; line++)
      lines.push_back(line);
    load_lines(lines);
    reset_queues.delete();
    foreach (lines[position]) begin
      reset_queues.push_back(lines[position] * LANES + rng.range(0, 7));
      reset_queues.push_back(lines[position] * LANES + rng.range(8, 15));
    end
    reset_queues.push_back(120 * LANES + 6);
    foreach (reset_queues[position])
      activate(reset_queues[position], 16'(rng.next()), 4'(rng.range(2, 12)));
  endtask

  task automatic reset_traffic(int cycles);
    int     queue;
    longint stop;
    stop = core_cycle + longint'(cycles);
    while (core_cycle < stop) begin
      queue = reset_queues[rng.below(reset_queues.size())];
      if (model.state[queue] == QUEUE_OPEN && !model.queue_busy[queue]) begin
        if (line_polled(queue >> 4))
          post(queue, next_index(queue, rng.chance(10)), 1, rng.chance(30));
        else
          post(queue, next_index(queue, 0), 0, 1);
      end
      if (u_hint.queue_of.size() > 4)
        while (u_hint.queue_of.size() > 1)
          @(negedge clk_core);
      core_cycles(rng.range(1, 10));
    end
  endtask

  task automatic background_patterns();
    u_host.one_shot_percent = rng.range(0, 30);
    u_host.latency_low   = rng.range(2, 10);
    u_host.latency_high  = u_host.latency_low + rng.range(0, 80);
    u_host.reorder       = rng.chance(50);
    u_host.gap_percent   = rng.range(0, 20);
    u_fetch.ready_percent = rng.range(40, 100);
  endtask

  // Every queue active before the reset gets hints while the sweep runs.
  // ENGINE is 0 after the reset, so the hints carry engine 0 and would match.
  task automatic hints_in_sweep();
    int sent;
    sent = 0;
    while (core_reset_now)
      @(negedge clk_core);
    while (core_cycle < model.core_reset_end + SWEEP_CYCLES - 12) begin
      if (u_hint.queue_of.size() < 2) begin
        u_hint.send({2'd0, 12'(reset_queues[sent % reset_queues.size()])}, 16'(rng.next()));
        sent++;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic check_after_core_reset(string what);
    longint rise;
    rise = u_host.ready_after_reset - model.core_reset_end;
    if (u_host.ready_after_reset < 0 || rise < SWEEP_CYCLES - 4 || rise > SWEEP_CYCLES + 24)
      fail($sformatf("%s: host_cpl_ready first high %0d cycles after the reset ended", what, rise));
    check_counters();
    check_register(REG_STATUS);
    check_register(REG_TICK);
    check_register(REG_ENGINE);
  endtask

  // A core reset in mid-traffic, with an access on each port in the first cycle after it
  task automatic core_reset_in_traffic(real length_ns, bit rephase);
    bit [15:0] value;
    longint    reply_cycle;
    u_host.stale_window_all(1);
    if (rephase) begin
      rephase_request = 1;
      rephase_at      = rng.range(0, 2);
    end
    fork
      core_reset_pulse(length_ns);
      begin
        while (rst_core_n)
          @(negedge clk_core);
        while (!rst_core_n)
          @(negedge clk_core);
        u_host.send_extra(3, '1);
        u_hint.send({2'd0, 12'(reset_queues[0])}, model.highest[reset_queues[0]] + 16'd1);
      end
      begin
        while (rst_core_n)
          @(negedge clk_core);
        while (!rst_core_n)
          @(negedge clk_ring);
        read_register(REG_ID, value);
        reply_cycle = core_cycle;
      end
      hints_in_sweep();
    join
    if (reply_cycle < model.core_reset_end + SWEEP_CYCLES)
      fail($sformatf("register read answered %0d cycles after the core reset, inside the sweep", reply_cycle - model.core_reset_end));
    core_cycles(64);
    check_after_core_reset("core reset");
  endtask

  task automatic run_reset_core();
    watchdog_cycles = 320000;
    start_up(2);
    for (int round = 0; round < 4; round++) begin
      configure_for_resets(round == 0 ? 2 : rng.range(0, 3));
      background_patterns();
      fork
        reset_traffic(2500);
        begin
          core_cycles(rng.range(500, 2000));
          core_reset_in_traffic(round == 3 ? 300.0 : 80.0, round == 2);
        end
      join
      u_host.stale_window_all(0);
    end
    configure_for_resets(1);
    reset_traffic(3000);
    u_fetch.ready_percent = 100;
    wait_hints();
    wait_quiet(6000, "after core resets");
    check_counters();
  endtask

  // A ring reset in mid-traffic while a register access is on its way
  task automatic ring_reset_in_traffic(bit with_write);
    bit [15:0] old_index;
    bit [15:0] new_index;
    bit [15:0] value;
    old_index = model.index_register;
    new_index = old_index + 16'd1 + 16'(rng.range(0, 1000));
    u_ring.abandoned_write = 0;
    fork
      begin
        if (with_write) begin
          write_register(REG_INDEX, new_index);
        end else begin
          read_register(REG_ID, value);
        end
      end
      begin
        ring_cycles(with_write ? rng.range(0, 6) : rng.range(1, 8));
        ring_reset_pulse(80.0);
      end
    join
    check_register(REG_ID);
    if (with_write) begin
      u_ring.check_replies = 0;
      read_register(REG_INDEX, value);
      u_ring.check_replies = 1;
      if (value != old_index && value != new_index)
        fail($sformatf("INDEX reads %h after a ring reset during its write, expected %h or %h", value, old_index, new_index));
      model.index_register = value;
    end
  endtask

  task automatic run_reset_ring();
    watchdog_cycles = 240000;
    start_up(1);
    configure_for_resets(1);
    u_ring.background_percent = 50;
    for (int round = 0; round < 6; round++) begin
      background_patterns();
      fork
        reset_traffic(2500);
        begin
          core_cycles(rng.range(200, 1500));
          ring_reset_in_traffic(round % 2 == 1);
          activate_again(reset_queues[round], model.code_sure[reset_queues[round]]);
        end
      join
    end
    u_ring.background_percent = 0;
    u_fetch.ready_percent     = 100;
    wait_hints();
    wait_quiet(6000, "after ring resets");
    check_counters();
  endtask

  task automatic run_reset_both();
    real offset;
    watchdog_cycles = 300000;
    #(20 * core_period);
    checking = 1;
    #80.0;
    rst_ring_n = 1;
    rst_core_n = 1;
    wait_sweep();
    for (int round = 0; round < 3; round++) begin
      configure_for_resets(rng.range(0, 3));
      background_patterns();
      u_ring.background_percent = 30;
      fork
        reset_traffic(2000);
        begin
          core_cycles(rng.range(300, 1500));
          u_host.stale_window_all(1);
          offset = round == 0 ? 0.0 : (round == 1 ? 30.0 : -30.0);
          fork
            begin
              if (offset < 0.0)
                #(-offset);
              core_reset_pulse(80.0);
            end
            begin
              if (offset > 0.0)
                #(offset);
              ring_reset_pulse(80.0);
            end
            begin
              while (rst_ring_n)
                @(negedge clk_ring);
              check_register(REG_ID);
            end
            hints_in_sweep();
          join
          u_host.stale_window_all(0);
        end
      join
      wait_sweep();
      check_after_core_reset("both resets");
    end
    configure_for_resets(3);
    reset_traffic(2000);
    u_fetch.ready_percent     = 100;
    u_ring.background_percent = 0;
    wait_hints();
    wait_quiet(6000, "after both resets");
    check_counters();
  endtask

  // Resets started in each core cycle of a ring-to-core register transfer
  task automatic run_reset_transfer();
    bit [15:0] value;
    bit [15:0] old_index;
    bit [15:0] new_index;
    longint    sent;
    watchdog_cycles = 400000;
    start_up(0);
    for (int offset = 0; offset < 96; offset++) begin
      sent = u_ring.own_sent;
      fork
        read_register(REG_ID, value);
        begin
          while (u_ring.own_sent == sent)
            @(negedge clk_core);
          core_cycles(offset);
          core_reset_pulse(80.0);
        end
      join
      wait_sweep();
    end
    check_register(REG_ID);
    for (int offset = 0; offset < 96; offset++) begin
      old_index = model.index_register;
      new_index = old_index ^ 16'(rng.range(1, 65535));
      sent      = u_ring.own_sent;
      fork
        write_register(REG_INDEX, new_index);
        begin
          while (u_ring.own_sent == sent)
            @(negedge clk_core);
          core_cycles(offset);
          ring_reset_pulse(80.0);
        end
      join
      u_ring.check_replies = 0;
      read_register(REG_INDEX, value);
      u_ring.check_replies = 1;
      if (value != old_index && value != new_index)
        fail($sformatf("INDEX reads %h after a ring reset %0d cycles into its write, expected %h or %h", value, offset, old_index, new_index));
      model.index_register = value;
      sent = u_ring.own_sent;
      fork
        read_register(REG_ID, value);
        begin
          while (u_ring.own_sent == sent)
            @(negedge clk_core);
          core_cycles(offset);
          ring_reset_pulse(80.0);
        end
      join
    end
    check_counters();
  endtask

  // ===========================================================================
  // Register map, status bits, dividers and schedules
  // ===========================================================================

  task automatic run_registers();
    bit [7:0]  address;
    bit [15:0] index;
    int        queue;
    int        walks;
    int        dividers [8];
    int        last_walk [8];
    watchdog_cycles = 200000;
    start_up(0);

    // Reset values and unlisted addresses
    step("Reset values and unlisted addresses");
    for (int index = 0; index < 24; index++)
      check_register(8'(index));
    check_register(8'h3F);
    check_register(8'h80);
    check_register(8'hFF);

    // Read and write every register
    step("Read and write every register");
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 24; index++) begin
        address = 8'(index);
        if (address == REG_COMMAND || address == REG_STATUS || address == REG_ENGINE)
          continue;
        write_register(address, 16'(rng.next()));
      end
      write_register(8'(rng.range(24, 255)), 16'(rng.next()));
      for (int index = 0; index < 24; index++)
        check_register(8'(index));
    end
    write_register(REG_STATUS, 16'hFFED);
    check_register(REG_STATUS);

    // div_sync at a wrong edge sets a sticky bit and leaves the phase
    step("div_sync at a wrong edge sets a sticky bit and leaves the phase");
    mismatch_request = 1;
    core_cycles(32);
    check_register(REG_STATUS);
    write_register(REG_STATUS, 16'h0002);
    check_register(REG_STATUS);

    // Poll dividers, reserved entry bits and full line addresses
    step("Poll dividers, reserved entry bits and full line addresses");
    dividers = '{0, 1, 2, 3, 0, 1, 2, 4};
    for (int line = 0; line < 8; line++)
      write_schedule(line, schedule_entry({16'(rng.next()), 36'(rng.next())}, 4'(dividers[line]), 1'b1));
    swap_schedules();
    write_register(REG_TICK, 16'd0);
    u_host.log_tag.delete();
    u_host.log_cycle.delete();
    u_host.logging = 1;
    core_cycles(20 * (LINES + 16));
    u_host.logging = 0;
    walks = -1;
    foreach (last_walk[line])
      last_walk[line] = -100;
    foreach (u_host.log_tag[position]) begin
      if (u_host.log_tag[position] == 0)
        walks++;
      if (walks < 0 || u_host.log_tag[position] >= 8)
        continue;
      if (last_walk[u_host.log_tag[position]] >= 0 &&
          walks - last_walk[u_host.log_tag[position]] != (1 << dividers[u_host.log_tag[position]]))
        fail($sformatf("line %0d with divider %0d polled %0d walks after its previous poll",
                       u_host.log_tag[position], dividers[u_host.log_tag[position]], walks - last_walk[u_host.log_tag[position]]));
      last_walk[u_host.log_tag[position]] = walks;
    end
    if (walks < 16)
      fail($sformatf("only %0d walks seen while checking the dividers", walks));
    foreach (last_walk[line])
      if (last_walk[line] < 0)
        fail($sformatf("line %0d never polled", line));

    // A shadow write leaves the active schedule alone
    step("A shadow write leaves the active schedule alone");
    write_schedule(0, 64'd0);
    wait_request(0, 2 * LINES * 2, "line 0 after a shadow write");

    // ENGINE selects the hints and names the descriptors
    step("ENGINE selects the hints and names the descriptors");
    for (int engine = 0; engine < 4; engine++) begin
      write_register(REG_ENGINE, 16'(engine));
      queue = 1 * LANES + engine * 4;
      activate(queue, 16'(rng.next()), 4'd4);
      index = model.next_first[queue] + 16'd2;
      u_hint.send({2'(engine + 1), 12'(queue)}, index + 16'd1);
      wait_hints();
      core_cycles(100);
      post(queue, index, 0, 1);
      wait_fetched(queue, index, 600, "hint of this engine");
    end

    // A second swap returns to the first schedule
    step("A second swap returns to the first schedule");
    write_schedule(0, schedule_entry(line_base, 4'd0, 1'b1));
    swap_schedules();
    wait_request(0, 2 * LINES * 2, "line 0 after the second swap");

    // No time-out while TICK is 0, and short ticks act as 256 or more
    step("No time-out while TICK is 0, and short ticks act as 256 or more");
    u_host.hold_next(0);
    wait_held(0, 2000);
    core_cycles(3000);
    check_register(REG_TIMEOUT);
    u_host.release_read(0, 0, '0);
    write_register(REG_TICK, 16'd100);
    u_host.hold_next(0);
    wait_held(0, 2000);
    core_cycles(3 * 256 - 40);
    check_register(REG_TIMEOUT);
    core_cycles(4 * 300 + 60 - (3 * 256 - 40));
    check_register(REG_TIMEOUT);
    check_register(REG_LOST_LINE);
    release_line(0);
    check_register(REG_STATUS);
    check_counters();
  endtask

  // ===========================================================================
  // Model counterexamples
  // ===========================================================================

  // Hints at every clk_quarter edge for the queues of a list
  task automatic hint_flood(int queues [$], longint stop_cycle);
    int queue;
    while (core_cycle < stop_cycle) begin
      queue = queues[rng.below(queues.size())];
      if (u_hint.queue_of.size() < 2 && model.state[queue] == QUEUE_OPEN && !model.queue_busy[queue])
        u_hint.send({model.engine, 12'(queue)}, next_index(queue, 0));
      @(negedge clk_core);
    end
  endtask

  task automatic timed_out(int line);
    u_host.hold_next(line);
    wait_held(line, 3000);
    while (!u_host.lost[line])
      @(negedge clk_core);
    core_cycles(16);
  endtask

  task automatic run_counterexamples();
    int        queue;
    int        neighbour;
    int        flood [$];
    longint    taken;
    longint    stop;
    longint    requests;
    longint    oldest;
    int unsigned polled [LINES];
    bit [15:0] index;
    bit [255:0] indices;
    watchdog_cycles = 400000;
    start_up(2);
    load_schedule(0, 15, 4'd0);
    write_register(REG_TICK, 16'd300);
    queue     = 5 * LANES + 3;
    neighbour = 5 * LANES + 4;

    // 1 (a): a read reported failed is never returned, and RELEASE lets the line be polled
    step("1 (a): a read reported failed is never returned, and RELEASE lets the line be polled");
    activate(queue, 16'h0100, 4'd10);
    timed_out(5);
    check_register(REG_TIMEOUT);
    check_register(REG_LOST_LINE);
    deactivate(queue);
    activate(queue, 16'h0000, 4'd10);
    release_line(5);
    wait_request(5, 2000, "line 5 after RELEASE");
    post(queue, 16'h0004, 1, 0);
    wait_fetched(queue, 16'h0004, 2000, "queue 5.3 after RELEASE");

    // 1 (b): the late completion after RELEASE and before the reissue is unexpected
    step("1 (b): the late completion after RELEASE and before the reissue is unexpected");
    write_schedule(5, schedule_entry(line_base + 52'd5, 4'd4, 1'b1));
    for (int line = 0; line < 16; line++)
      if (line != 5)
        write_schedule(line, model.schedule[model.active_schedule][line]);
    swap_schedules();
    timed_out(5);
    indices = line_indices(5);
    indices[16 * 3 +: 16] = model.next_first[queue] + 16'h0100;
    release_line(5);
    if (u_host.in_flight[5]) begin
      note("line 5 was polled again before the late completion could be sent");
    end else begin
      u_host.send_extra(5, indices);
      core_cycles(400);
    end
    check_register(REG_UNEXPECTED);
    load_schedule(0, 15, 4'd0);

    // 2: a completion of a line both stale and lost counts as late only
    step("2: a completion of a line both stale and lost counts as late only");
    for (int variant = 0; variant < 2; variant++) begin
      u_host.hold_next(5);
      wait_held(5, 3000);
      if (variant == 0)
        load_schedule(0, 15, 4'd0);
      else
        activate(neighbour, 16'h0700, 4'd6);
      while (!u_host.lost[5])
        @(negedge clk_core);
      core_cycles(16);
      u_host.release_read(5, 0, '0);
      wait_request(5, 2000, "line 5 after a stale and lost completion");
      check_register(REG_LATE);
      check_register(REG_STALE);
    end

    // 3: a poll older than the wrap horizon is dropped as late after its time-out
    step("3: a poll older than the wrap horizon is dropped as late after its time-out");
    deactivate(queue);
    activate(queue, 16'h0000, 4'd14);
    u_host.hold_next(5);
    wait_held(5, 3000);
    for (index = 16'h4000; index != 16'h0000; index += 16'h4000) begin
      post(queue, index, 1, 1);
      wait_fetched(queue, index, 3000, "full ring before the old poll returns");
    end
    while (!u_host.lost[5])
      @(negedge clk_core);
    core_cycles(16);
    u_host.release_read(5, 0, '0);
    wait_request(5, 2000, "line 5 after the old poll");
    wait_quiet(2000, "old poll past the wrap horizon");
    check_register(REG_LATE);

    // 4: activation of an active queue removes its work from the records
    step("4: activation of an active queue removes its work from the records");
    deactivate(queue);
    activate(queue, 16'h0010, 4'd4);
    activate(5 * LANES + 1, 16'h0400, 4'd4);
    u_fetch.hold_low = 1;
    post(5 * LANES + 1, 16'h0401, 0, 1);
    post(queue, 16'h0011, 0, 1);
    wait_hints();
    core_cycles(300);
    if (!fch_valid || fch_desc[11:0] != 12'(5 * LANES + 1))
      fail($sformatf("port offers %h, expected the descriptor of queue 5.1", fch_desc));
    taken = model.fetch_count[queue];
    fork
      activate(queue, 16'h0010, 4'd4);
      begin
        core_cycles(600);
        u_fetch.hold_low = 0;
      end
    join
    wait_quiet(1000, "activation of an active queue");
    if (model.fetch_count[queue] != taken || model.old_accepted[queue] != 0)
      fail("queue 5.3 issued its old taken work after it was activated again");
    post(queue, 16'h0012, 0, 1);
    wait_fetched(queue, 16'h0012, 1000, "queue 5.3 after it was activated again");

    // 5: deactivation against a take loaded into the port at the same edge
    step("5: deactivation against a take loaded into the port at the same edge");
    for (int offset = 0; offset < 32; offset++) begin
      activate(queue, 16'h2000 + 16'(offset * 64), 4'd4);
      u_fetch.hold_low = 1;
      post(queue, model.next_first[queue] + 16'd3, 0, 1);
      while (u_hint.holds(queue))
        @(negedge clk_core);
      core_cycles(offset);
      fork
        deactivate(queue);
        begin
          core_cycles(700);
          u_fetch.hold_low = 0;
        end
      join
      wait_quiet(500, "deactivation against a take");
    end

    // 6: more takes than records, with the port stopped at different points
    step("6: more takes than records, with the port stopped at different points");
    for (int line = 6; line < 14; line++)
      activate(line * LANES + 2, 16'(rng.next()), 4'd8);
    for (int round = 0; round < 12; round++) begin
      u_fetch.hold_low = 1;
      for (int line = 6; line < 14; line++) begin
        post(line * LANES + 2, next_index(line * LANES + 2, 0), 0, 1);
        core_cycles(rng.range(0, 8));
      end
      wait_hints();
      core_cycles(rng.range(0, 60));
      u_fetch.hold_low = 0;
      core_cycles(rng.range(1, 6));
      u_fetch.hold_low = 1;
      core_cycles(rng.range(10, 200));
      u_fetch.hold_low = 0;
      wait_quiet(1000, "more takes than records");
    end

    // 7 to 10: commands and revisits under hints at every clk_quarter edge and completions at every edge
    step("7 to 10: commands and revisits under hints at every clk_quarter edge and completions at every edge");
    load_schedule(0, LINES - 1, 4'd0);
    u_host.latency_low  = 1;
    u_host.latency_high = 2;
    u_host.gap_percent  = 0;
    for (int line = 0; line < 16; line++)
      if (model.state[line * LANES + 9] == QUEUE_IDLE)
        activate(line * LANES + 9, 16'(rng.next()), 4'd6);
    flood.delete();
    for (int line = 0; line < 16; line++)
      flood.push_back(line * LANES + 9);
    u_host.one_shot_percent = 60;
    stop = core_cycle + 12000;
    fork
      hint_flood(flood, stop);
      begin
        while (core_cycle < stop) begin
          taken = core_cycle;
          deactivate(neighbour);
          activate(neighbour, 16'(rng.next()), 4'd6);
          if (core_cycle - taken > 600)
            fail($sformatf("two commands under full load took %0d cycles", core_cycle - taken));
          post(neighbour, next_index(neighbour, 0), 1, 0);
        end
      end
    join
    u_host.latency_high = 10;
    wait_hints();
    wait_quiet(4000, "commands under full load");
    u_host.one_shot_percent = 0;

    // Hints at every clk_quarter edge leave completions at least every second slot
    step("Hints at every clk_quarter edge leave completions at least every second slot");
    flood.delete();
    for (int line = 0; line < LINES; line++)
      if (model.state[line * LANES + 14] == QUEUE_IDLE)
        flood.push_back(line * LANES + 14);
    requests = u_host.request_total;
    stop     = core_cycle + 4000;
    u_host.one_shot_percent = 60;
    while (core_cycle < stop) begin
      if (u_hint.queue_of.size() < 2)
        u_hint.send({model.engine, 12'(flood[rng.below(flood.size())])}, 16'(rng.next()));
      @(negedge clk_core);
    end
    wait_hints();
    wait_quiet(4000, "one-shot indices under hints");
    step($sformatf("%0d polls in 4000 cycles of hints at every clk_quarter edge", u_host.request_total - requests));
    if (u_host.request_total - requests < 4000 / 4 - 16)
      fail($sformatf("%0d polls in 4000 cycles of hints at every clk_quarter edge", u_host.request_total - requests));

    // Every line times out once; half are released by command, half by their late completion
    step("Every line times out once; half are released by command, half by their late completion");
    check_counters();
    for (int round = 0; round < 2; round++) begin
      for (int line = 0; line < LINES; line++)
        u_host.hold_next(line);
      for (int line = 0; line < LINES; line++)
        wait_held(line, 2000);
      oldest = core_cycle;
      for (int line = 0; line < LINES; line++)
        if (u_host.issue_cycle[line] < oldest)
          oldest = u_host.issue_cycle[line];
      while (core_cycle < oldest + 3 * 300 - 120)
        @(negedge clk_core);
      check_register(REG_TIMEOUT);
      for (int line = 0; line < LINES; line++)
        while (!u_host.lost[line])
          @(negedge clk_core);
      core_cycles(16);
      step("every line lost");
      model.lost_line_unsure = 1;
      check_register(REG_TIMEOUT);
      check_register(REG_LOST_LINE);
      for (int line = 0; line < LINES; line++)
        polled[line] = u_host.request_count[line];
      for (int line = 0; line < LINES; line++)
        if ((line + round) % 2 == 1)
          u_host.release_read(line, 0, '0);
      for (int line = 0; line < LINES; line++)
        if ((line + round) % 2 == 0)
          release_line_only(line);
      fence();
      step("half of the lines released");
      stop = core_cycle + 3 * 2 * LINES;
      for (int line = 0; line < LINES; line++)
        while (u_host.request_count[line] == polled[line] && core_cycle < stop)
          @(negedge clk_core);
      for (int line = 0; line < LINES; line++)
        if (u_host.request_count[line] == polled[line])
          fail($sformatf("line %0d not polled again after its time-out", line));
      check_register(REG_LATE);
      check_register(REG_STATUS);
    end

    // A swap with every line in flight makes every completion stale
    step("A swap with every line in flight makes every completion stale");
    for (int line = 0; line < LINES; line++)
      u_host.hold_next(line);
    for (int line = 0; line < LINES; line++)
      wait_held(line, 2000);
    swap_schedules();
    for (int line = 0; line < LINES; line++)
      u_host.release_read(line, 0, '0);
    core_cycles(2 * LINES + 64);
    check_register(REG_STALE);
    wait_quiet(4000, "after the swap");
    check_counters();
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================

  string test_name;
  int    seed;
  bit    verbose = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_line=%d", u_host.trace_line));
    rng   = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    void'($value$plusargs("trace_queue=%d", model.trace_queue));
    u_fetch.trace = $test$plusargs("trace_descriptors");
    model.core_in_reset  = 1;
    model.core_reset_end = 0;
    note($sformatf("test %s, seed %0d, clk_core %.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload": run_workload();
      "traffic":  run_traffic();
      "lanes":    run_lanes();
      "reads":    run_reads();
      "fetch":    run_fetch();
      "reset_core":     run_reset_core();
      "reset_ring":     run_reset_ring();
      "reset_both":     run_reset_both();
      "reset_transfer": run_reset_transfer();
      "registers":      run_registers();
      "counterexamples": run_counterexamples();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d descriptors, %0d requests, %0d beats, %0d hints, %0d frames forwarded, %0d accesses taken, %0d refused, %0d replies refused",
                   model.descriptors, u_host.request_total, u_host.beat_total, u_hint.sent, u_ring.forwarded,
                   u_ring.taken_count, u_ring.refused_count, u_ring.reply_refused));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
