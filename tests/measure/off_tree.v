module lfr (clk, pclk, d, enable, scan_en, q);
  input clk;
  input pclk;
  input d;
  input enable;
  input scan_en;
  output [8:0] q;

  wire clk_root;
  wire gclk_a, gclk_a_leaf;
  wire gclk_b, gclk_b_mid, gclk_b_leaf;
  wire gclk_ram, gclk_ram_leaf;
  wire pclk_root, gpclk;

  BUFx12_ASAP7_75t_L root (.A(clk), .Y(clk_root));

  ICGx1_ASAP7_75t_L gate_a (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gclk_a));
  BUFx4_ASAP7_75t_L leaf_a (.A(gclk_a), .Y(gclk_a_leaf));
  SDFHx1_ASAP7_75t_L \u_core.flop_0 (.CLK(gclk_a_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_L \u_core.flop_1 (.CLK(gclk_a_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_L \u_core.flop_2 (.CLK(gclk_a_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[2]));

  ICGx1_ASAP7_75t_L gate_b (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gclk_b));
  INVx4_ASAP7_75t_L leaf_b_0 (.A(gclk_b), .Y(gclk_b_mid));
  INVx4_ASAP7_75t_L leaf_b_1 (.A(gclk_b_mid), .Y(gclk_b_leaf));
  SDFHx1_ASAP7_75t_L \u_core.flop_3 (.CLK(gclk_b_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[3]));
  SDFHx1_ASAP7_75t_L \u_core.flop_4 (.CLK(gclk_b_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[4]));
  SDFHx1_ASAP7_75t_L \u_core.flop_5 (.CLK(gclk_b_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q[5]));

  ICGx1_ASAP7_75t_L gate_ram (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gclk_ram));
  BUFx4_ASAP7_75t_L leaf_ram (.A(gclk_ram), .Y(gclk_ram_leaf));
  fakeram7_128x64 \u_ram.macro (.clk(gclk_ram_leaf));

  BUFx4_ASAP7_75t_L pclk_buffer (.A(pclk), .Y(pclk_root));
  ICGx1_ASAP7_75t_L gate_p (.CLK(pclk_root), .ENA(enable), .SE(scan_en), .GCLK(gpclk));
  SDFHx1_ASAP7_75t_L \u_apb.flop_0 (.CLK(gpclk), .D(d), .SE(scan_en), .SI(d), .QN(q[6]));
  SDFHx1_ASAP7_75t_L \u_apb.flop_1 (.CLK(gpclk), .D(d), .SE(scan_en), .SI(d), .QN(q[7]));
  SDFHx1_ASAP7_75t_L \u_core.flop_6  (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(q[8]));
endmodule
