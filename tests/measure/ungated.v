module lfr (clk, pclk, d, enable, scan_en, q);
  input clk;
  input pclk;
  input d;
  input enable;
  input scan_en;
  output [5:0] q;

  wire clk_root, clk_leaf, gclk;

  BUFx12_ASAP7_75t_L root (.A(clk), .Y(clk_root));
  INVx4_ASAP7_75t_L leaf (.A(clk_root), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_L \u_core.flop_0  (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_L \u_core.flop_1  (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_L \u_core.flop_2  (.CLK(clk_root), .D(d), .SE(scan_en), .SI(d), .QN(q[2]));
  SDFHx1_ASAP7_75t_L \u_apb.flop_0  (.CLK(pclk), .D(d), .SE(scan_en), .SI(d), .QN(q[3]));

  ICGx1_ASAP7_75t_L gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L \u_core.flop_3  (.CLK(gclk), .D(d), .SE(scan_en), .SI(d), .QN(q[4]));
  SDFHx1_ASAP7_75t_L \u_core.flop_4  (.CLK(gclk), .D(d), .SE(scan_en), .SI(d), .QN(q[5]));
endmodule
