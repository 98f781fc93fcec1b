// Two short chains, the second behind a clock gate whose test enable is tied low
module scan_gated_chain (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk, low, q00, q01, q02, q10, q11, q12, d00, d10;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx4_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));

  NAND2xp5_ASAP7_75t_SL g00 (.A(q02), .B(rst_n), .Y(d00));
  SDFHx1_ASAP7_75t_R f00 (.D(d00), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(q00));
  SDFHx1_ASAP7_75t_R f01 (.D(q00), .SE(scan_en), .SI(q00), .CLK(clk), .QN(q01));
  SDFHx1_ASAP7_75t_R f02 (.D(q01), .SE(scan_en), .SI(q01), .CLK(clk), .QN(q02));
  BUFx2_ASAP7_75t_R out0 (.A(q02), .Y(scan_out[0]));

  NAND2xp5_ASAP7_75t_SL g10 (.A(q12), .B(rst_n), .Y(d10));
  SDFHx1_ASAP7_75t_R f10 (.D(d10), .SE(scan_en), .SI(scan_in[1]), .CLK(gated_clk), .QN(q10));
  SDFHx1_ASAP7_75t_R f11 (.D(q10), .SE(scan_en), .SI(q10), .CLK(gated_clk), .QN(q11));
  SDFHx1_ASAP7_75t_R f12 (.D(q11), .SE(scan_en), .SI(q11), .CLK(gated_clk), .QN(q12));
  INVx1_ASAP7_75t_R out1 (.A(q12), .Y(scan_out[1]));
endmodule
