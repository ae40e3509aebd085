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

  // Carries of a + b in four prefix levels, so that every compare below sits
  // on a tree and not on a ripple chain. Bit i is the carry into bit i, and
  // bit 16 the carry out.
  function automatic logic [16:0] carries(input logic [15:0] a, input logic [15:0] b,
                                          input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] generate_next;
    logic [15:0] propagate_next;

    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 16; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int bit_index = span; bit_index < 16; bit_index++) begin
        generate_next[bit_index]  = generate_bits[bit_index]
                                  | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
        propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return {generate_bits, carry_in};
  endfunction

  // Only the carry out is used here, and synthesis drops the rest.
  function automatic logic carry_out(input logic [15:0] a, input logic [15:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] all_carries;
    /* verilator lint_on UNUSEDSIGNAL */

    all_carries = carries(a, b, 1'b0);
    return all_carries[16];
  endfunction

  logic [16:0] value_carries;
  logic [16:0] last_carries;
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
  assign value_carries  = carries(value, ~fetched, 1'b0);
  assign ahead_less_one = value ^ ~fetched ^ value_carries[15:0];
  assign size_mask      = 16'hFFFF << code;
  assign within_ring    = (ahead_less_one & size_mask) == 16'd0;

  // (value - fetched) > (last - fetched) without a second subtraction. When
  // value and last fall on the same side of fetched the plain order decides,
  // else the one below fetched has wrapped and is the further one.
  assign last_carries = carries(last, ~fetched, 1'b1);

  assign value_below_fetched = ~value_carries[16] & (value != fetched);
  assign last_below_fetched  = ~last_carries[16];
  assign value_above_last    = carry_out(value, ~last);
  assign further = (value_below_fetched == last_below_fetched) ? value_above_last
                                                               : value_below_fetched;

  assign advance = merge & select & active & within_ring & further;

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  assign taken = take & pending;
  assign count = last ^ ~fetched ^ last_carries[15:0];

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  logic        opened;
  logic        closed;
  logic [15:0] last_kept;

  assign opened = select & activate;
  assign closed = select & (activate | deactivate);

  // The late advance is the last select on the last-seen index.
  assign last_kept    = opened ? value : last;
  assign last_next    = advance ? value : last_kept;
  assign fetched_next = opened ? value : (taken ? last : fetched);
  assign code_next    = (select & (activate | resize)) ? size : code;
  assign active_next  = opened | (active & ~(select & deactivate));
  assign pending_next = advance | (pending & ~taken & ~closed);

endmodule
