// =============================================================================
// undriven_top.sv
// Top with host_cpl_ready left undriven
// =============================================================================

// Stands in for rtl/kajaani_txp.sv to show that the four-state check fails
// when a control output is left floating.
`timescale 1ns/1ps
module kajaani_txp (
  output logic         host_req_valid,
  output logic [57:0]  host_req_addr,
  output logic [7:0]   host_req_tag,
  input  logic         host_req_ready,
  input  logic         host_cpl_valid,
  input  logic [7:0]   host_cpl_tag,
  input  logic [511:0] host_cpl_data,
  output logic         host_cpl_ready,
  input  logic         div_sync,
  output logic         fch_valid,
  output logic [45:0]  fch_desc,
  input  logic         fch_ready,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         hint_valid,
  input  logic [63:0]  hint_data,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n
);

  assign host_req_valid = 1'b0;
  assign host_req_addr  = '0;
  assign host_req_tag   = '0;
  assign fch_valid      = 1'b0;
  assign fch_desc       = '0;
  assign scan_out       = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;

endmodule
