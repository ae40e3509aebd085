// =============================================================================
// txp_hint_if.sv
// Doorbell hint capture and four-entry hint buffer
// =============================================================================

module txp_hint_if (
  input  logic        clk_quarter,
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  phase,
  input  logic        sweep_busy,
  input  logic [1:0]  engine,

  // Doorbell hint port
  input  logic        hint_valid,
  input  logic [29:0] hint_data,

  // Slot arbiter
  output logic        hint_waiting,
  output logic        hint_waiting_next,
  output logic [7:0]  hint_line,
  output logic [3:0]  hint_lane,
  output logic [15:0] hint_index,
  input  logic        hint_taken
);

  // ---------------------------------------------------------------------------
  // North edge capture
  // ---------------------------------------------------------------------------

  logic        captured_valid;
  logic [29:0] captured_data;

  always_ff @(posedge clk_quarter) begin
    if (!reset_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= hint_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    captured_data <= hint_data;
  end

  // ---------------------------------------------------------------------------
  // Engine check
  // ---------------------------------------------------------------------------

  logic push;

  // Phase 0 is the core cycle that follows a clk_quarter edge, so each
  // captured hint is pushed exactly once.
  assign push = (phase == 2'd0)
              & captured_valid
              & (captured_data[29:28] == engine)
              & ~sweep_busy;

  // ---------------------------------------------------------------------------
  // Hint buffer
  // ---------------------------------------------------------------------------

  logic [3:0][27:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (hint_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, hint_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= captured_data[27:0];
    end
  end

  assign hint_waiting      = (count != 3'd0);
  assign hint_waiting_next = hint_waiting | push;
  assign hint_line         = entries[read_pointer][27:20];
  assign hint_lane         = entries[read_pointer][19:16];
  assign hint_index        = entries[read_pointer][15:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    push |-> count != 3'd4 || hint_taken);

  a_taken_waits: assert property (@(posedge clk) disable iff (!reset_n)
    hint_taken |-> hint_waiting);

endmodule
