// Bad input for scripts/vt_share.py: three of four logic cells are SLVT
// (75%), so the SLVT share check must fail. Written by hand for that test.
module vt_share_slvt_heavy (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_SL tap0 ();
endmodule
