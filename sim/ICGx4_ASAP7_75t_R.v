// =============================================================================
// ICGx4_ASAP7_75t_R.v
// Behavioural clock gate for local simulation
// =============================================================================

// The sign-off bench supplies its own model of this kit cell, so this file is
// left out of design.json and is only compiled by the local run scripts.
module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
