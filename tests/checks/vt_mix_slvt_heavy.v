// Four logic cells, two of them SLVT, beside a tap cell that is not counted
module vt_mix_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_R g4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
