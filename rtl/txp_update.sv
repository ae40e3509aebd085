// =============================================================================
// txp_update.sv
// Table read, lanes and table write of each slot
// =============================================================================

module txp_update #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                reset_n,

  // Initialization sweep
  input  logic                sweep_busy,
  input  logic [6:0]          sweep_word,

  // Slot
  input  logic                slot_read,
  input  logic [7:0]          slot_line,
  input  logic                slot_half,
  input  logic                slot_merge,
  input  logic                slot_take,
  input  logic                slot_activate,
  input  logic                slot_deactivate,
  input  logic                slot_resize,
  input  logic [3:0]          slot_size,
  input  logic [LANES-1:0]    slot_mask,
  input  logic [16*LANES-1:0] slot_value,

  // Index and ring-size macros
  output logic                last_lo_enable,
  output logic                last_hi_enable,
  output logic                fetched_lo_enable,
  output logic                fetched_hi_enable,
  output logic                ring_size_enable,
  output logic                index_write,
  output logic [7:0]          index_address,
  output logic [127:0]        last_lo_write_data,
  output logic [127:0]        last_hi_write_data,
  output logic [127:0]        fetched_lo_write_data,
  output logic [127:0]        fetched_hi_write_data,
  output logic [127:0]        ring_size_write_data,
  input  logic [127:0]        last_lo_read_data,
  input  logic [127:0]        last_hi_read_data,
  input  logic [127:0]        fetched_lo_read_data,
  input  logic [127:0]        fetched_hi_read_data,
  // Bits [8k+7:8k+4] of a ring-size word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        ring_size_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pending and active macro
  output logic                pend_act_enable,
  output logic                pend_act_write,
  output logic [6:0]          pend_act_address,
  output logic [63:0]         pend_act_write_data,
  input  logic [63:0]         pend_act_read_data,

  // Slot results
  output logic                config_done,
  output logic                write_valid,
  output logic                line_pending,
  output logic [LANES-1:0]    record_take,
  output logic [16*LANES-1:0] record_first,
  output logic [16*LANES-1:0] record_count
);

  // ===========================================================================
  // Slot stages
  // ===========================================================================

  // The macros read line L at S+1 and are written at S+2, so the read data is
  // used only in the cycle after the read, as the macros require.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      config_done <= 1'b0;
    end else begin
      write_valid <= slot_read;
      config_done <= write_valid & (slot_activate | slot_deactivate | slot_resize);
    end
  end

  // ===========================================================================
  // Macro ports
  // ===========================================================================

  logic low_used;
  logic high_used;

  // With eight lanes only the half that the slot serves is read and written.
  assign low_used  = (LANES == 16) | ~slot_half;
  assign high_used = (LANES == 16) | slot_half;

  assign index_write   = write_valid;
  assign index_address = slot_line;

  // Every slot reads all tables, and writes back only those that its kind
  // can change.
  logic last_access;
  logic fetched_access;

  assign last_access    = slot_read | (write_valid & (slot_merge | slot_activate));
  assign fetched_access = slot_read | (write_valid & (slot_take | slot_activate));

  assign last_lo_enable    = last_access & low_used;
  assign last_hi_enable    = last_access & high_used;
  assign fetched_lo_enable = fetched_access & low_used;
  assign fetched_hi_enable = fetched_access & high_used;
  assign ring_size_enable  = slot_read | (write_valid & (slot_activate | slot_resize));

  // The sweep owns u_pend_act until it ends. No slot runs then, because
  // hints, beats and commands all wait for the sweep.
  assign pend_act_enable  = sweep_busy | slot_read | write_valid;
  assign pend_act_write   = sweep_busy | write_valid;
  assign pend_act_address = sweep_busy ? sweep_word : slot_line[7:1];

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0]  line_read;
  logic [15:0]  pending_read;
  logic [15:0]  active_read;

  assign line_read    = slot_line[0] ? pend_act_read_data[63:32] : pend_act_read_data[31:0];
  assign pending_read = line_read[15:0];
  assign active_read  = line_read[31:16];

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [LANES-1:0][15:0] last_in;
  logic [LANES-1:0][15:0] fetched_in;
  logic [LANES-1:0][3:0]  code_in;
  logic [LANES-1:0]       active_in;
  logic [LANES-1:0]       pending_in;
  logic [LANES-1:0][15:0] last_out;
  logic [LANES-1:0][15:0] fetched_out;
  logic [LANES-1:0][3:0]  code_out;
  logic [LANES-1:0]       active_out;
  logic [LANES-1:0]       pending_out;
  logic [LANES-1:0][15:0] count_out;

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane_inputs
      if (LANES == 8) begin : g_half
        assign last_in[i]    = slot_half ? last_hi_read_data[16*i +: 16] : last_lo_read_data[16*i +: 16];
        assign fetched_in[i] = slot_half ? fetched_hi_read_data[16*i +: 16] : fetched_lo_read_data[16*i +: 16];
        assign code_in[i]    = slot_half ? ring_size_read_data[8*i+64 +: 4] : ring_size_read_data[8*i +: 4];
        assign active_in[i]  = slot_half ? active_read[i+8] : active_read[i];
        assign pending_in[i] = slot_half ? pending_read[i+8] : pending_read[i];
      end else if (i < 8) begin : g_low
        assign last_in[i]    = last_lo_read_data[16*i +: 16];
        assign fetched_in[i] = fetched_lo_read_data[16*i +: 16];
        assign code_in[i]    = ring_size_read_data[8*i +: 4];
        assign active_in[i]  = active_read[i];
        assign pending_in[i] = pending_read[i];
      end else begin : g_high
        assign last_in[i]    = last_hi_read_data[16*i-128 +: 16];
        assign fetched_in[i] = fetched_hi_read_data[16*i-128 +: 16];
        assign code_in[i]    = ring_size_read_data[8*i +: 4];
        assign active_in[i]  = active_read[i];
        assign pending_in[i] = pending_read[i];
      end
    end
  endgenerate

  generate
    for (genvar i = 0; i < LANES; i++) begin : u_lane
      txp_lane u_lane (
        .select       (slot_mask[i]),
        .merge        (slot_merge),
        .take         (slot_take),
        .activate     (slot_activate),
        .deactivate   (slot_deactivate),
        .resize       (slot_resize),
        .value        (slot_value[16*i +: 16]),
        .size         (slot_size),
        .last         (last_in[i]),
        .fetched      (fetched_in[i]),
        .code         (code_in[i]),
        .active       (active_in[i]),
        .pending      (pending_in[i]),
        .last_next    (last_out[i]),
        .fetched_next (fetched_out[i]),
        .code_next    (code_out[i]),
        .active_next  (active_out[i]),
        .pending_next (pending_out[i]),
        .taken        (record_take[i]),
        .count        (count_out[i])
      );
    end
  endgenerate

  // ===========================================================================
  // Write data
  // ===========================================================================

  logic [15:0] pending_line;
  logic [15:0] active_line;
  logic [31:0] line_write;

  generate
    if (LANES == 16) begin : g_write_whole
      assign last_lo_write_data    = last_out[7:0];
      assign last_hi_write_data    = last_out[15:8];
      assign fetched_lo_write_data = fetched_out[7:0];
      assign fetched_hi_write_data = fetched_out[15:8];
      for (genvar i = 0; i < 16; i++) begin : g_size
        assign ring_size_write_data[8*i +: 8] = {4'b0, code_out[i]};
      end
      assign pending_line = pending_out;
      assign active_line  = active_out;
    end else begin : g_write_half
      // The same lane results go to the low and the high macro, and only the
      // enabled one is written. The other half of the ring-size and
      // pending/active words is written back as read.
      logic [63:0] size_half;

      assign last_lo_write_data    = last_out;
      assign last_hi_write_data    = last_out;
      assign fetched_lo_write_data = fetched_out;
      assign fetched_hi_write_data = fetched_out;
      for (genvar i = 0; i < 8; i++) begin : g_size
        assign size_half[8*i +: 8] = {4'b0, code_out[i]};
      end
      assign ring_size_write_data = slot_half ? {size_half, ring_size_read_data[63:0]}
                                              : {ring_size_read_data[127:64], size_half};
      assign pending_line = slot_half ? {pending_out, pending_read[7:0]}
                                      : {pending_read[15:8], pending_out};
      assign active_line  = slot_half ? {active_out, active_read[7:0]}
                                      : {active_read[15:8], active_out};
    end
  endgenerate

  assign line_write = {active_line, pending_line};

  // The sweep writes zeros. A slot keeps the other line of the word as read.
  always_comb begin
    if (sweep_busy) begin
      pend_act_write_data = '0;
    end else if (slot_line[0]) begin
      pend_act_write_data = {line_write, pend_act_read_data[31:0]};
    end else begin
      pend_act_write_data = {pend_act_read_data[63:32], line_write};
    end
  end

  // ===========================================================================
  // Summary bit and hand-off record
  // ===========================================================================

  assign line_pending = |pending_line;

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_record
      assign record_first[16*i +: 16] = fetched_in[i];
      assign record_count[16*i +: 16] = count_out[i];
    end
  endgenerate

  // ===========================================================================
  // Assertions
  // ===========================================================================

  a_no_slot_in_sweep: assert property (@(posedge clk) disable iff (!reset_n)
    sweep_busy |-> !slot_read && !write_valid);

  a_read_then_write: assert property (@(posedge clk) disable iff (!reset_n)
    slot_read |=> write_valid && !slot_read);

endmodule
