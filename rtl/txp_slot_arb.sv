// =============================================================================
// txp_slot_arb.sv
// Update slot kind, line and payload
// =============================================================================

module txp_slot_arb #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                half_edge_next,

  // Hint buffer
  input  logic                hint_waiting,
  input  logic [7:0]          hint_line,
  input  logic [3:0]          hint_lane,
  input  logic [15:0]         hint_index,
  output logic                hint_taken,

  // Waiting completion beat
  input  logic                beat_waiting,
  input  logic [7:0]          beat_line,
  input  logic [255:0]        beat_index,
  input  logic                beat_high_half,
  output logic                beat_taken,
  output logic                slot_hold,

  // Configuration command
  input  logic                config_valid,
  input  logic [1:0]          config_kind,
  input  logic [7:0]          config_line,
  input  logic [3:0]          config_lane,
  input  logic [15:0]         config_index,
  input  logic [3:0]          config_size,
  output logic                config_taken,

  // Revisit named by the fetch arbiter
  input  logic                revisit_due,
  input  logic [7:0]          revisit_line,
  output logic                revisit_taken,

  // Slot, from its first edge S to S+2
  output logic                slot_read,
  output logic [7:0]          slot_line,
  output logic                slot_half,
  output logic [3:0]          slot_lane,
  output logic                slot_merge,
  output logic                slot_take,
  output logic                slot_activate,
  output logic                slot_deactivate,
  output logic                slot_resize,
  output logic                slot_final,
  output logic [3:0]          slot_size,
  output logic [LANES-1:0]    slot_mask,
  output logic [16*LANES-1:0] slot_value
);

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [1:0] CONFIG_ACTIVATE   = 2'd1;
  localparam logic [1:0] CONFIG_DEACTIVATE = 2'd2;
  localparam logic [1:0] CONFIG_RESIZE     = 2'd3;

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  logic       second_waiting;
  logic [7:0] second_line;
  logic       config_grant;
  logic       second_grant;
  logic       any_grant;

  // Grants are made in the cycle that ends at the next slot edge, in the
  // order hint, completion, configuration, revisit.
  assign hint_taken    = half_edge_next & hint_waiting;
  assign beat_taken    = half_edge_next & ~hint_waiting & beat_waiting;
  assign config_grant  = half_edge_next & ~hint_waiting & ~beat_waiting & config_valid;
  assign second_grant  = half_edge_next & ~hint_waiting & ~beat_waiting & ~config_valid
                       & second_waiting;
  assign revisit_taken = half_edge_next & ~hint_waiting & ~beat_waiting & ~config_valid
                       & ~second_waiting & revisit_due;

  assign config_taken = config_grant;
  assign any_grant    = hint_taken | beat_taken | config_grant | second_grant | revisit_taken;

  // A due configuration or revisit keeps host_cpl_ready low, so no new beat
  // can be accepted ahead of it.
  assign slot_hold = config_valid | revisit_due | second_waiting;

  // ---------------------------------------------------------------------------
  // Second half of a revisit
  // ---------------------------------------------------------------------------

  // With eight lanes a revisit reads the low half of the line and then the
  // high half, and the record is complete after the second write.
  generate
    if (LANES == 8) begin : g_second_half
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          second_waiting <= 1'b0;
        end else if (revisit_taken) begin
          second_waiting <= 1'b1;
        end else if (second_grant) begin
          second_waiting <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (revisit_taken) begin
          second_line <= revisit_line;
        end
      end
    end else begin : g_whole_line
      assign second_waiting = 1'b0;
      assign second_line    = '0;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slot kind
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_read <= 1'b0;
    end else begin
      slot_read <= any_grant;
    end
  end

  // The kind is loaded at every slot edge and holds until the next one, over
  // the read and the write of the slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_merge      <= 1'b0;
      slot_take       <= 1'b0;
      slot_activate   <= 1'b0;
      slot_deactivate <= 1'b0;
      slot_resize     <= 1'b0;
      slot_final      <= 1'b0;
    end else if (half_edge_next) begin
      slot_merge      <= hint_taken | beat_taken;
      slot_take       <= revisit_taken | second_grant;
      slot_activate   <= config_grant & (config_kind == CONFIG_ACTIVATE);
      slot_deactivate <= config_grant & (config_kind == CONFIG_DEACTIVATE);
      slot_resize     <= config_grant & (config_kind == CONFIG_RESIZE);
      slot_final      <= (revisit_taken & (LANES == 16)) | second_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot payload
  // ---------------------------------------------------------------------------

  logic [7:0]           line_next;
  logic                 half_next;
  logic [3:0]           lane_next;
  logic [LANES-1:0]     mask_next;
  logic [16*LANES-1:0]  value_next;
  logic [16*LANES-1:0]  beat_value;

  generate
    if (LANES == 8) begin : g_beat_half
      assign beat_value = beat_high_half ? beat_index[255:128] : beat_index[127:0];
    end else begin : g_beat_whole
      assign beat_value = beat_index;
    end
  endgenerate

  always_comb begin
    line_next  = revisit_line;
    half_next  = 1'b0;
    lane_next  = config_lane;
    mask_next  = '0;
    value_next = {LANES{config_index}};
    if (hint_taken) begin
      line_next  = hint_line;
      half_next  = (LANES == 8) & hint_lane[3];
      lane_next  = hint_lane;
      value_next = {LANES{hint_index}};
      for (int i = 0; i < LANES; i++) begin
        mask_next[i] = (hint_lane[LANE_BITS-1:0] == LANE_BITS'(i));
      end
    end else if (beat_taken) begin
      line_next  = beat_line;
      half_next  = beat_high_half;
      mask_next  = '1;
      value_next = beat_value;
    end else if (config_grant) begin
      line_next = config_line;
      half_next = (LANES == 8) & config_lane[3];
      for (int i = 0; i < LANES; i++) begin
        mask_next[i] = (config_lane[LANE_BITS-1:0] == LANE_BITS'(i));
      end
    end else if (second_grant) begin
      line_next = second_line;
      half_next = 1'b1;
    end
  end

  // The payload has no reset, because every use is qualified by slot_read or
  // by the write that follows it.
  always_ff @(posedge clk) begin
    if (any_grant) begin
      slot_line  <= line_next;
      slot_half  <= half_next;
      slot_lane  <= lane_next;
      slot_size  <= config_size;
      slot_mask  <= mask_next;
      slot_value <= value_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_one_grant: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({hint_taken, beat_taken, config_grant, second_grant, revisit_taken}));

  a_grant_at_slot_edge: assert property (@(posedge clk) disable iff (!reset_n)
    any_grant |-> half_edge_next);

  // A waiting beat takes the next slot, or the one after behind a hint, so
  // its write lands by t0+6 after acceptance at t0.
  a_beat_next_slot: assert property (@(posedge clk) disable iff (!reset_n)
    beat_waiting && half_edge_next && !hint_waiting |-> beat_taken);

  a_beat_after_hint: assert property (@(posedge clk) disable iff (!reset_n)
    $past(beat_waiting && half_edge_next && hint_waiting, 2) |-> beat_taken);

endmodule
