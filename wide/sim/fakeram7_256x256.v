// =============================================================================
// fakeram7_256x256.v
// Simulation model of the fakeram7_256x256 macro
// =============================================================================

// The model follows the macro's Liberty pins. A write replaces the word, and the
// read port returns the old word on a write cycle and unknown data after an idle one.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
