// =============================================================================
// txp_lane.sv
// Compare and merge of one queue
// =============================================================================

module txp_lane (
  // Slot
  input  logic        select,
  input  logic        merge,
  input  logic        take,
  input  logic        activate,
  input  logic        deactivate,
  input  logic        resize,
  input  logic [15:0] value,
  input  logic [3:0]  size,

  // Stored state, read at S+1
  input  logic [15:0] last,
  input  logic [15:0] fetched,
  input  logic [3:0]  code,
  input  logic        active,
  input  logic        pending,

  // State written at S+2
  output logic [15:0] last_next,
  output logic [15:0] fetched_next,
  output logic [3:0]  code_next,
  output logic        active_next,
  output logic        pending_next,

  // Hand-off record
  output logic        taken,
  output logic [15:0] count
);

  // ---------------------------------------------------------------------------
  // Distances
  // ---------------------------------------------------------------------------

  logic [15:0] ahead_less_one;
  logic [15:0] size_mask;
  logic        value_below_fetched;
  logic        last_below_fetched;
  logic        value_above_last;
  logic        within_ring;
  logic        further;
  logic        advance;

  // value + ~fetched is (value - fetched - 1) mod 2^16, so the ring test
  // 0 < value - fetched <= 2^code becomes "no bit at or above code", and a
  // value equal to fetched gives 0xFFFF, which fails it since code <= 14.
  assign ahead_less_one = value + ~fetched;
  assign size_mask      = 16'hFFFF << code;
  assign within_ring    = (ahead_less_one & size_mask) == 16'd0;

  // (value - fetched) > (last - fetched) without a second subtraction. When
  // value and last fall on the same side of fetched the plain order decides,
  // else the one below fetched has wrapped and is the further one.
  assign value_below_fetched = value < fetched;
  assign last_below_fetched  = last < fetched;
  assign value_above_last    = value > last;
  assign further = (value_below_fetched == last_below_fetched) ? value_above_last
                                                               : value_below_fetched;

  assign advance = merge & select & active & within_ring & further;

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  assign taken = take & pending;
  assign count = last - fetched;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  logic opened;
  logic closed;

  assign opened = select & activate;
  assign closed = select & (activate | deactivate);

  assign last_next    = (advance | opened) ? value : last;
  assign fetched_next = opened ? value : (taken ? last : fetched);
  assign code_next    = (select & (activate | resize)) ? size : code;
  assign active_next  = opened | (active & ~(select & deactivate));
  assign pending_next = advance | (pending & ~taken & ~closed);

endmodule
