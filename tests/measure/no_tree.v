module lfr (clk, pclk, d, enable, scan_en, q);
  input clk;
  input pclk;
  input d;
  input enable;
  input scan_en;
  output [5:0] q;

  wire gclk_a, gclk_b;

  ICGx1_ASAP7_75t_L gate_a (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk_a));
  SDFHx1_ASAP7_75t_L \u_core.flop_0  (.CLK(gclk_a), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_L \u_core.flop_1  (.CLK(gclk_a), .D(d), .SE(scan_en), .SI(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_L \u_core.flop_2  (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(q[2]));
  fakeram7_128x64 \u_ram.macro  (.clk(clk));

  ICGx1_ASAP7_75t_L gate_p (.CLK(pclk), .ENA(enable), .SE(scan_en), .GCLK(gclk_b));
  SDFHx1_ASAP7_75t_L \u_apb.flop_0  (.CLK(gclk_b), .D(d), .SE(scan_en), .SI(d), .QN(q[3]));
  SDFHx1_ASAP7_75t_L \u_apb.flop_1  (.CLK(gclk_b), .D(d), .SE(scan_en), .SI(d), .QN(q[4]));
  SDFHx1_ASAP7_75t_L \u_apb.flop_2  (.CLK(gclk_b), .D(d), .SE(scan_en), .SI(d), .QN(q[5]));
endmodule
