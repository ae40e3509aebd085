// =============================================================================
// slvt_heavy.v
// Netlist with half of its cells in SLVT
// =============================================================================

module slvt_heavy (input a, input b, output y, output z);
  wire n1;
  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_second (.A(n1), .Y(y));
  INVx2_ASAP7_75t_SL u_third (.A(n1), .Y(z));
  BUFx2_ASAP7_75t_L u_fourth (.A(a), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
