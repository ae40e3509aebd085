// =============================================================================
// txp_fetch_arb.sv
// Hand-off records, descriptor issue and revisit choice
// =============================================================================

module txp_fetch_arb #(
  parameter int LANES = 16
) (
  input  logic                clk_half,
  input  logic                reset_n,
  input  logic                port_reset_n,
  input  logic [1:0]          engine,

  // Slot write at S+2
  input  logic                write_valid,
  input  logic [7:0]          slot_line,
  input  logic [3:0]          slot_lane,
  input  logic                slot_half,
  input  logic                slot_take,
  input  logic                slot_final,
  input  logic                slot_activate,
  input  logic                slot_deactivate,
  input  logic                line_pending,
  input  logic [LANES-1:0]    record_take,
  input  logic [16*LANES-1:0] record_first,
  input  logic [16*LANES-1:0] record_count,

  // Revisits
  output logic                revisit_due,
  output logic [7:0]          revisit_line,
  input  logic                revisit_taken,

  // Fetch port
  output logic                fch_valid,
  output logic [45:0]         fch_desc,
  input  logic                fch_ready
);

  localparam int RECORDS = 3;

  // ===========================================================================
  // Pending summary
  // ===========================================================================

  logic [255:0] summary;
  logic         summary_write;
  logic [7:0]   summary_line;
  logic         summary_bit;
  logic [255:0] summary_view;

  // Every slot rewrites its line's bit with the OR of the line's new pending
  // bits, so the summary follows u_pend_act exactly. The bit is captured at
  // S+2 into one register and moved into the array one edge later, which
  // keeps the 256-way fan-out off the slot's critical path. The search reads
  // the array with that write laid over it.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      summary_write <= 1'b0;
    end else begin
      summary_write <= write_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (write_valid) begin
      summary_line <= slot_line;
      summary_bit  <= line_pending;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      summary <= '0;
    end else if (summary_write) begin
      summary[summary_line] <= summary_bit;
    end
  end

  always_comb begin
    summary_view = summary;
    if (summary_write) begin
      summary_view[summary_line] = summary_bit;
    end
  end

  // ===========================================================================
  // Round-robin search
  // ===========================================================================

  // Lowest set line. The first level of the tree is the 128-bit word
  // summary, and inside a word the lower line wins.
  function automatic logic [8:0] find_first(input logic [255:0] lines);
    logic [255:0]      found;
    logic [255:0][7:0] index;

    found = lines;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | (8'd1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First pending line after start, in line order and wrapping round, so
  // that start itself comes last. Both trees run side by side and only their
  // results are chosen, to keep the wide select off the search.
  function automatic logic [8:0] find_after(input logic [255:0] lines, input logic [7:0] start);
    logic [255:0] later;
    logic [8:0]   later_first;

    for (int line = 0; line < 256; line++) begin
      later[line] = lines[line] & (8'(line) > start);
    end
    later_first = find_first(later);
    return later_first[8] ? later_first : find_first(lines);
  endfunction

  logic       candidate_valid;
  logic [7:0] candidate_line;
  logic       revisit_busy;
  logic [7:0] revisit_busy_line;
  logic [7:0] pointer;

  logic [255:0] busy_mask;
  logic [255:0] eligible;
  logic [255:0] candidate_mask;
  logic [8:0]   search_pointer;
  logic [8:0]   search_candidate;

  always_comb begin
    busy_mask      = '0;
    candidate_mask = '0;
    busy_mask[revisit_busy_line]   = revisit_busy;
    candidate_mask[candidate_line] = 1'b1;
  end

  // Two searches run side by side. The one from the candidate serves the
  // slot edge that grants the candidate, so a revisit can follow in the next
  // slot without naming the line that is still being revisited.
  assign eligible         = summary_view & ~busy_mask;
  assign search_pointer   = find_after(eligible, pointer);
  assign search_candidate = find_after(eligible & ~candidate_mask, candidate_line);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_line  <= '0;
      pointer         <= '0;
    end else if (revisit_taken) begin
      candidate_valid <= search_candidate[8];
      candidate_line  <= search_candidate[7:0];
      pointer         <= candidate_line;
    end else begin
      candidate_valid <= search_pointer[8];
      candidate_line  <= search_pointer[7:0];
    end
  end

  // ===========================================================================
  // Revisit in flight
  // ===========================================================================

  logic revisit_written;

  assign revisit_written = write_valid & slot_take & slot_final;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      revisit_busy      <= 1'b0;
      revisit_busy_line <= '0;
    end else if (revisit_taken) begin
      revisit_busy      <= 1'b1;
      revisit_busy_line <= candidate_line;
    end else if (revisit_written) begin
      revisit_busy      <= 1'b0;
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================

  logic [RECORDS-1:0][15:0]       take;
  logic [RECORDS-1:0][7:0]        line;
  logic [RECORDS-1:0][15:0][15:0] first;
  logic [RECORDS-1:0][15:0][15:0] count;
  logic [1:0]                     head;
  logic [1:0]                     tail;
  logic [1:0]                     used;

  // A revisit is due while a record is free that no revisit in flight has
  // reserved.
  assign revisit_due  = candidate_valid & ({1'b0, used} + {2'b0, revisit_busy} < 3'd3);
  assign revisit_line = candidate_line;

  function automatic logic [1:0] next_record(input logic [1:0] record);
    return (record == 2'd2) ? 2'd0 : record + 2'd1;
  endfunction

  // Fill
  logic [15:0] fill_mask;
  logic        fill;
  logic        fill_done;
  logic        clear;

  generate
    if (LANES == 8) begin : g_fill_half
      logic [7:0] tail_low;

      always_comb begin
        case (tail)
          2'd0:    tail_low = take[0][7:0];
          2'd1:    tail_low = take[1][7:0];
          default: tail_low = take[2][7:0];
        endcase
      end

      assign fill_mask = slot_half ? {record_take, tail_low} : {8'b0, record_take};
    end else begin : g_fill_whole
      assign fill_mask = record_take;
    end
  endgenerate

  assign fill      = write_valid & slot_take;
  assign fill_done = revisit_written & (|fill_mask);
  assign clear     = write_valid & (slot_activate | slot_deactivate);

  // Issue
  logic        port_valid;
  logic [45:0] port_desc;
  logic [15:0]       head_take;
  logic [7:0]        head_line;
  logic [15:0][15:0] head_first;
  logic [15:0][15:0] head_count;
  logic              head_used;
  logic              head_ready;
  logic [3:0]        head_lane;
  logic              load;
  logic              issue;
  logic              head_last;
  logic              pop;

  // Record 2 also answers the unused pointer value 3.
  always_comb begin
    case (head)
      2'd0: begin
        head_take  = take[0];
        head_line  = line[0];
        head_first = first[0];
        head_count = count[0];
      end
      2'd1: begin
        head_take  = take[1];
        head_line  = line[1];
        head_first = first[1];
        head_count = count[1];
      end
      default: begin
        head_take  = take[2];
        head_line  = line[2];
        head_first = first[2];
        head_count = count[2];
      end
    endcase
  end

  assign head_used  = (used != 2'd0);
  assign head_ready = head_used & (|head_take);

  always_comb begin
    head_lane = '0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (head_take[lane]) begin
        head_lane = 4'(lane);
      end
    end
  end

  // fch_ready reaches only the load enables.
  assign load      = ~port_valid | fch_ready;
  assign issue     = load & head_ready;
  assign head_last = (head_take & ~(16'd1 << head_lane)) == 16'd0;
  assign pop       = head_used & (~(|head_take) | (issue & head_last));

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (pop) begin
        head <= next_record(head);
      end
      if (fill_done) begin
        tail <= next_record(tail);
      end
      used <= used + {1'b0, fill_done} - {1'b0, pop};
    end
  end

  // Take bits. A deactivation or activation removes its queue from every
  // record at its S+2 edge. A descriptor that the port loads at that same
  // edge still leaves, and the acknowledge waits for it.
  always_ff @(posedge clk_half) begin
    for (int record = 0; record < RECORDS; record++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (!reset_n) begin
          take[record][lane] <= 1'b0;
        end else if (fill && tail == 2'(record) && (LANES == 16 || slot_half == lane[3])) begin
          take[record][lane] <= record_take[lane % LANES];
        end else if ((issue && head == 2'(record) && head_lane == 4'(lane))
                     || (clear && line[record] == slot_line && slot_lane == 4'(lane))) begin
          take[record][lane] <= 1'b0;
        end
      end
    end
  end

  // Record payload, qualified by the take bits
  always_ff @(posedge clk_half) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (fill && tail == 2'(record)) begin
        line[record] <= slot_line;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (fill && tail == 2'(record) && (LANES == 16 || slot_half == lane[3])) begin
          first[record][lane] <= record_first[16*(lane % LANES) +: 16];
          count[record][lane] <= record_count[16*(lane % LANES) +: 16];
        end
      end
    end
  end

  // ===========================================================================
  // Fetch port
  // ===========================================================================

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_desc  <= '0;
    end else if (load) begin
      port_valid <= head_ready;
      port_desc  <= head_ready ? {head_count[head_lane], head_first[head_lane],
                                  engine, head_line, head_lane}
                               : '0;
    end
  end

  // The port is gated by the synchronized reset, so it goes quiet as soon as
  // the reset is asserted and not only at the next clk_half edge.
  assign fch_valid = port_valid & port_reset_n;
  assign fch_desc  = port_desc & {46{port_reset_n}};

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Records are a FIFO, so they are served in the order they were filled.
  logic [2:0] head_plus_used;

  assign head_plus_used = {1'b0, head} + {1'b0, used};

  a_fill_order: assert property (@(posedge clk_half) disable iff (!reset_n)
    {1'b0, tail} == ((head_plus_used >= 3'd3) ? head_plus_used - 3'd3 : head_plus_used));

  a_record_free: assert property (@(posedge clk_half) disable iff (!reset_n)
    fill_done |-> used != 2'd3);

  a_one_write: assert property (@(posedge clk_half) disable iff (!reset_n)
    !(fill && clear));

  a_port_stable: assert property (@(posedge clk_half) disable iff (!reset_n)
    fch_valid && !fch_ready |=> fch_valid && $stable(fch_desc));

endmodule
