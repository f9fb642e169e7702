module lfr(clk, rst_n, pclk, presetn, lf_in_valid, lf_in_ready, lf_in_data, lf_in_flags, tf_in_valid, tf_in_ready, tf_in_data, lf_out_valid,
  lf_out_ready, lf_out_data, lf_out_tile, lf_out_flags, pv_out_valid, pv_out_ready, pv_out_data, pv_out_chan, pv_out_phase, pv_out_flags, apb_psel, apb_penable,
  apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input lf_in_valid;
  output lf_in_ready;
  input [47:0] lf_in_data;
  input [7:0] lf_in_flags;
  input tf_in_valid;
  output tf_in_ready;
  input [31:0] tf_in_data;
  output lf_out_valid;
  input lf_out_ready;
  output [47:0] lf_out_data;
  output [15:0] lf_out_tile;
  output [3:0] lf_out_flags;
  output pv_out_valid;
  input pv_out_ready;
  output [15:0] pv_out_data;
  output [1:0] pv_out_chan;
  output [1:0] pv_out_phase;
  output [3:0] pv_out_flags;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire gclk;
  wire pclk_buffered;
  wire enable;
  wire [2:0] count;
  wire count_si;
  wire next;
  wire [1:0] reply;
  wire tie;

  // chain 0, through a clock gate and a scan path buffer
  NAND2xp5_ASAP7_75t_L _101_ (
    .A(rst_n),
    .B(lf_in_valid),
    .Y(enable)
  );
  ICGx1_ASAP7_75t_L \u_small.u_gate.u_icg  (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gclk),
    .SE(scan_en)
  );
  XOR2xp5_ASAP7_75t_SL _102_ (
    .A(count[0]),
    .B(count[1]),
    .Y(next)
  );
  SDFHx1_ASAP7_75t_L \u_small.count_reg[0]  (
    .CLK(gclk),
    .D(count[0]),
    .QN(count[0]),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  BUFx2_ASAP7_75t_SL _103_ (
    .A(count[0]),
    .Y(count_si)
  );
  SDFHx1_ASAP7_75t_L \u_small.count_reg[1]  (
    .CLK(gclk),
    .D(next),
    .QN(count[1]),
    .SE(scan_en),
    .SI(count_si)
  );
  SDFHx1_ASAP7_75t_L \u_small.count_reg[2]  (
    .CLK(clk),
    .D(count[1]),
    .QN(count[2]),
    .SE(scan_en),
    .SI(count[1])
  );
  BUFx2_ASAP7_75t_L _104_ (
    .A(count[2]),
    .Y(scan_out[0])
  );
  AND2x2_ASAP7_75t_L _105_ (
    .A(count[2]),
    .B(tf_in_valid),
    .Y(tf_in_ready)
  );

  // chains 1 to 14, one flop each
  TIELOx1_ASAP7_75t_L _106_ (
    .L(tie)
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[1]  (
    .CLK(clk),
    .D(lf_in_data[1]),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[2]  (
    .CLK(clk),
    .D(lf_in_data[2]),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[3]  (
    .CLK(clk),
    .D(lf_in_data[3]),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(scan_in[3])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[4]  (
    .CLK(clk),
    .D(lf_in_data[4]),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(scan_in[4])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[5]  (
    .CLK(clk),
    .D(lf_in_data[5]),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(scan_in[5])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[6]  (
    .CLK(clk),
    .D(lf_in_data[6]),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(scan_in[6])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[7]  (
    .CLK(clk),
    .D(lf_in_data[7]),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(scan_in[7])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[8]  (
    .CLK(clk),
    .D(lf_in_data[8]),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(scan_in[8])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[9]  (
    .CLK(clk),
    .D(lf_in_data[9]),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(scan_in[9])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[10]  (
    .CLK(clk),
    .D(lf_in_data[10]),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(scan_in[10])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[11]  (
    .CLK(clk),
    .D(lf_in_data[11]),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(scan_in[11])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[12]  (
    .CLK(clk),
    .D(lf_in_data[12]),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(scan_in[12])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[13]  (
    .CLK(clk),
    .D(lf_in_data[13]),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(scan_in[13])
  );
  SDFHx1_ASAP7_75t_L \u_small.hold_reg[14]  (
    .CLK(clk),
    .D(lf_in_data[14]),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(scan_in[14])
  );

  // chain 15 on pclk, through a clock buffer
  BUFx4_ASAP7_75t_SL _107_ (
    .A(pclk),
    .Y(pclk_buffered)
  );
  SDFHx1_ASAP7_75t_L \u_small.reply_reg[0]  (
    .CLK(pclk_buffered),
    .D(apb_psel),
    .QN(reply[0]),
    .SE(scan_en),
    .SI(scan_in[15])
  );
  SDFHx1_ASAP7_75t_L \u_small.reply_reg[1]  (
    .CLK(pclk_buffered),
    .D(tie),
    .QN(reply[1]),
    .SE(scan_en),
    .SI(reply[0])
  );
  assign scan_out[15] = reply[1];
  assign apb_pready = reply[0];
endmodule
