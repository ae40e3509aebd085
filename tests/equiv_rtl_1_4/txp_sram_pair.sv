// =============================================================================
// txp_sram_pair.sv
// Index table pair of 1.1 as one wide macro
// =============================================================================

// The low half takes bits 127:0 of the wide macro and the high half bits
// 255:128. Where the two halves are not enabled alike, the enable is unknown,
// so the proof fails unless the wide macro's enable equals both.
module txp_sram_pair (
  input  logic         clk,
  input  logic         low_enable,
  input  logic         high_enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] low_write_data,
  input  logic [127:0] high_write_data,
  output logic [127:0] low_read_data,
  output logic [127:0] high_read_data
);

  logic enable;

  assign enable = (low_enable == high_enable) ? low_enable : 1'bx;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({high_write_data, low_write_data}),
    .rd_out  ({high_read_data, low_read_data})
  );

endmodule
