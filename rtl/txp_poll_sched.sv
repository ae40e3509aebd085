// =============================================================================
// txp_poll_sched.sv
// Schedule walk, reads in flight and time-outs
// =============================================================================

module txp_poll_sched (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sweep_busy,
  input  logic [7:0]  sweep_line,

  // Schedule macros
  output logic        sched0_enable,
  output logic        sched0_write,
  output logic [7:0]  sched0_address,
  output logic [63:0] sched0_write_data,
  input  logic [63:0] sched0_read_data,
  output logic        sched1_enable,
  output logic        sched1_write,
  output logic [7:0]  sched1_address,
  output logic [63:0] sched1_write_data,
  input  logic [63:0] sched1_read_data,

  // Requests to the host port
  output logic        request_push,
  output logic [7:0]  request_line,
  output logic [51:0] request_address,
  input  logic        request_space,

  // Tag check of accepted completions
  input  logic        check_valid,
  input  logic [7:0]  check_line,
  output logic        check_keep,
  output logic        check_drop,

  // Commands and settings
  input  logic [15:0] tick_period,
  input  logic        swap_request,
  input  logic        release_valid,
  input  logic [7:0]  release_line,
  input  logic        stale_mark,
  input  logic [7:0]  stale_line,
  input  logic        schedule_write,
  input  logic [7:0]  schedule_write_line,
  input  logic [63:0] schedule_write_data,

  // Status and counters
  output logic        active_schedule,
  output logic        swap_done,
  output logic        release_line_lost,
  output logic [15:0] count_unexpected,
  output logic [15:0] count_stale,
  output logic [15:0] count_timeout,
  output logic [15:0] count_late,
  output logic [7:0]  lost_line
);

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  logic [7:0]  walk_line;
  logic [15:0] walk_count;
  logic [15:0] walk_count_next;
  logic [4:0]  walk_zeros;
  logic [4:0]  walk_zeros_next;
  logic        read_enable;
  logic        walk_wrap;
  logic        swap_now;
  logic        swap_pending;

  logic        read_valid;
  logic [7:0]  read_line;
  logic [4:0]  read_zeros;

  logic        head_valid;
  logic [7:0]  head_line;
  logic [51:0] head_address;
  logic        second_valid;
  logic [7:0]  second_line;
  logic [51:0] second_address;
  logic [1:0]  candidate_count;
  logic        candidate_pop;

  logic [255:0] in_flight;
  logic [255:0] stale;
  logic [255:0] lost;

  // A read is issued only if the two candidate entries can take every read
  // still in the pipe, so read data never has to be held or read again.
  assign candidate_count = {1'b0, head_valid} + {1'b0, second_valid};
  assign candidate_pop   = head_valid & request_space;
  assign read_enable     = ~sweep_busy
                         & (candidate_count - {1'b0, candidate_pop} + {1'b0, read_valid} <= 2'd1);

  assign walk_wrap       = read_enable & (walk_line == 8'd255);
  assign swap_now        = walk_wrap & swap_pending;
  assign walk_count_next = walk_count + 16'd1;

  // A line with divider d is polled when the walk number has at least d
  // trailing zeros.
  always_comb begin
    walk_zeros_next = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (walk_count_next[i]) begin
        walk_zeros_next = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_line  <= '0;
      walk_count <= '0;
      walk_zeros <= 5'd16;
    end else if (read_enable) begin
      walk_line <= walk_line + 8'd1;
      if (walk_wrap) begin
        walk_count <= walk_count_next;
        walk_zeros <= walk_zeros_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Swap
  // ---------------------------------------------------------------------------

  // The swap lands on the read of line 255. That read and the candidates
  // still waiting are dropped, so every request after the wrap comes from the
  // new schedule.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_schedule <= 1'b0;
      swap_pending    <= 1'b0;
      swap_done       <= 1'b0;
    end else begin
      swap_done <= swap_now;
      if (swap_now) begin
        active_schedule <= ~active_schedule;
        swap_pending    <= 1'b0;
      end else if (swap_request) begin
        swap_pending    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule macro ports
  // ---------------------------------------------------------------------------

  always_comb begin
    if (sweep_busy) begin
      sched0_enable     = 1'b1;
      sched0_write      = 1'b1;
      sched0_address    = sweep_line;
      sched0_write_data = '0;
      sched1_enable     = 1'b1;
      sched1_write      = 1'b1;
      sched1_address    = sweep_line;
      sched1_write_data = '0;
    end else if (active_schedule) begin
      sched0_enable     = schedule_write;
      sched0_write      = 1'b1;
      sched0_address    = schedule_write_line;
      sched0_write_data = schedule_write_data;
      sched1_enable     = read_enable;
      sched1_write      = 1'b0;
      sched1_address    = walk_line;
      sched1_write_data = schedule_write_data;
    end else begin
      sched0_enable     = read_enable;
      sched0_write      = 1'b0;
      sched0_address    = walk_line;
      sched0_write_data = schedule_write_data;
      sched1_enable     = schedule_write;
      sched1_write      = 1'b1;
      sched1_address    = schedule_write_line;
      sched1_write_data = schedule_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry check
  // ---------------------------------------------------------------------------

  // Entry bits [63:57] are reserved. They are stored and read by no function.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_enable;
  logic [3:0]  entry_divider;
  logic        read_eligible;

  assign entry         = active_schedule ? sched1_read_data : sched0_read_data;
  assign entry_enable  = entry[56];
  assign entry_divider = entry[55:52];
  assign read_eligible = read_valid
                       & entry_enable
                       & ({1'b0, entry_divider} <= read_zeros)
                       & ~in_flight[read_line];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_line  <= '0;
      read_zeros <= '0;
    end else begin
      read_valid <= read_enable & ~swap_now;
      read_line  <= walk_line;
      read_zeros <= walk_zeros;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  logic head_free;
  logic shift;
  logic read_to_head;
  logic read_to_second;
  logic load_head;
  logic load_second;

  assign head_free      = ~head_valid | candidate_pop;
  assign shift          = head_free & second_valid;
  assign read_to_head   = read_eligible & head_free & ~second_valid;
  assign read_to_second = read_eligible & ~read_to_head;

  always_ff @(posedge clk) begin
    if (!reset_n || swap_now) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= (head_valid & ~candidate_pop) | shift | read_to_head;
      second_valid <= (second_valid & ~shift) | read_to_second;
    end
  end

  // Payloads follow the valid bits and need no reset. A read always finds its
  // entry free, so the payload loads without waiting for the entry check.
  assign load_head   = read_valid & head_free & ~second_valid;
  assign load_second = read_valid & ~load_head;

  always_ff @(posedge clk) begin
    if (shift) begin
      head_line    <= second_line;
      head_address <= second_address;
    end else if (load_head) begin
      head_line    <= read_line;
      head_address <= entry[51:0];
    end
    if (load_second) begin
      second_line    <= read_line;
      second_address <= entry[51:0];
    end
  end

  assign request_push    = candidate_pop;
  assign request_line    = head_line;
  assign request_address = head_address;

  // ---------------------------------------------------------------------------
  // Tag check
  // ---------------------------------------------------------------------------

  logic check_in_flight;
  logic check_stale;
  logic check_lost;
  logic check_keep_now;
  logic dropped_unexpected;
  logic dropped_stale;
  logic dropped_late;

  assign check_in_flight = in_flight[check_line];
  assign check_stale     = stale[check_line];
  assign check_lost      = lost[check_line];
  assign check_keep_now  = check_valid & check_in_flight & ~check_stale & ~check_lost;

  // A line both stale and lost counts as late, so the completion clears both
  // bits. The counters follow the verdict one cycle later to keep the table
  // look-up off the adders.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_keep         <= 1'b0;
      check_drop         <= 1'b0;
      dropped_unexpected <= 1'b0;
      dropped_stale      <= 1'b0;
      dropped_late       <= 1'b0;
    end else begin
      check_keep         <= check_keep_now;
      check_drop         <= check_valid & ~check_keep_now;
      dropped_unexpected <= check_valid & ~check_in_flight;
      dropped_stale      <= check_valid & check_in_flight & check_stale & ~check_lost;
      dropped_late       <= check_valid & check_in_flight & check_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_unexpected <= '0;
      count_stale      <= '0;
      count_late       <= '0;
    end else begin
      count_unexpected <= count_unexpected + {15'b0, dropped_unexpected};
      count_stale      <= count_stale + {15'b0, dropped_stale};
      count_late       <= count_late + {15'b0, dropped_late};
    end
  end

  // ---------------------------------------------------------------------------
  // Age walk
  // ---------------------------------------------------------------------------

  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic        tick_due;
  logic        age_walk;
  logic [7:0]  age_line;
  logic        age_start;

  // A tick starts a walk that visits one line per cycle. A tick that falls due
  // while a walk runs waits for its last line, so TICK values below 256 act
  // as 256.
  assign tick_due  = (tick_period != 16'd0) & (tick_count >= tick_limit);
  assign age_start = tick_due & (~age_walk | (age_line == 8'd255));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_limit <= '0;
    end else begin
      tick_limit <= tick_period - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tick_period == 16'd0 || age_start) begin
      tick_count <= '0;
    end else if (!tick_due) begin
      tick_count <= tick_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_walk <= 1'b0;
      age_line <= '0;
    end else if (age_start) begin
      age_walk <= 1'b1;
      age_line <= '0;
    end else if (age_walk) begin
      age_walk <= (age_line != 8'd255);
      age_line <= age_line + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Line state
  // ---------------------------------------------------------------------------

  logic [255:0]      push_hit;
  logic [255:0]      check_hit;
  logic [255:0]      release_hit;
  logic [255:0]      stale_hit;
  logic [255:0]      advance_hit;
  logic [255:0]      lost_hit;
  logic [255:0]      clear;
  logic [255:0][1:0] age;

  logic       visit_clear;
  logic       visit_active;
  logic       visit_timeout;
  logic       timeout_pending;
  logic [7:0] timeout_line;
  logic       timeout_clear;
  logic       timeout_commit;

  // A completion or release decides a line before the age walk can time it
  // out. The time-out is committed one cycle after the visit, so a completion
  // accepted at the visit's edge or at the next one still wins.
  assign visit_clear   = (check_valid & (check_line == age_line))
                       | (release_valid & (release_line == age_line));
  assign visit_active  = age_walk & in_flight[age_line] & ~lost[age_line] & ~visit_clear;
  assign visit_timeout = visit_active & (age[age_line] == 2'd3);

  assign timeout_clear  = (check_valid & (check_line == timeout_line))
                        | (release_valid & (release_line == timeout_line));
  assign timeout_commit = timeout_pending & ~timeout_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_pending <= 1'b0;
      timeout_line    <= '0;
    end else begin
      timeout_pending <= visit_timeout;
      timeout_line    <= age_line;
    end
  end

  always_comb begin
    push_hit    = '0;
    check_hit   = '0;
    release_hit = '0;
    stale_hit   = '0;
    advance_hit = '0;
    lost_hit    = '0;
    push_hit[request_line]    = request_push;
    check_hit[check_line]     = check_valid;
    release_hit[release_line] = release_valid;
    stale_hit[stale_line]     = stale_mark;
    advance_hit[age_line]     = visit_active & ~visit_timeout;
    lost_hit[timeout_line]    = timeout_commit;
  end

  assign clear = check_hit | release_hit;

  // A request pushed on the swap edge was read from the old schedule.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
      stale     <= '0;
      lost      <= '0;
    end else begin
      in_flight <= (in_flight & ~clear) | push_hit;
      lost      <= (lost & ~clear) | lost_hit;
      stale     <= (stale & ~clear)
                 | (in_flight & ~clear & ({256{swap_now}} | stale_hit))
                 | (push_hit & {256{swap_now}});
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 256; line++) begin
      if (!reset_n || clear[line] || push_hit[line]) begin
        age[line] <= 2'd0;
      end else if (advance_hit[line]) begin
        age[line] <= age[line] + 2'd1;
      end
    end
  end

  assign release_line_lost = lost[release_line];

  // ---------------------------------------------------------------------------
  // Time-out count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_timeout <= '0;
      lost_line     <= '0;
    end else if (timeout_commit) begin
      count_timeout <= count_timeout + 16'd1;
      lost_line     <= timeout_line;
    end
  end

endmodule
