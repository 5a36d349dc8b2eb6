// Netlist with two thirds SLVT cells for the SLVT check
// Run: tclsh scripts/slvt_share.tcl tests/cases/slvt_over.v
module slvt_over (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
