module lfr_dequant (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [47:0] cfg_dq,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic               coef_valid_q;
  logic        [47:0] coef_q;
  logic               coef_gclk;
  logic               mul_valid_q;
  logic signed [24:0] mul_high_q [3];
  logic        [23:0] mul_low_q [3];
  logic        [2:0]  mul_up_q;
  logic               mul_gclk;
  logic               out_gclk;

  logic signed [33:0] sum [3];
  logic signed [31:0] scaled [3];
  logic        [15:0] sample [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid_q <= 1'b0;
      mul_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      coef_valid_q <= in_valid;
      mul_valid_q <= coef_valid_q;
      out_valid <= mul_valid_q;
    end
  end

  // the skid buffer's head select is too slow to feed a multiplier directly
  lfr_clock_gate u_cg_coef (.clk(clk), .en(in_valid), .scan_en(scan_en), .gclk(coef_gclk));

  always_ff @(posedge coef_gclk) begin
    coef_q <= in_data;
  end

  // split products on the coefficient's bytes
  lfr_clock_gate u_cg_mul (.clk(clk), .en(coef_valid_q), .scan_en(scan_en), .gclk(mul_gclk));

  always_ff @(posedge mul_gclk) begin
    for (int c = 0; c < 3; c++) begin
      mul_high_q[c] <= $signed(coef_q[16*c+8 +: 8]) * $signed({1'b0, cfg_dq[16*c +: 16]});
      mul_low_q[c] <= coef_q[16*c +: 8] * cfg_dq[16*c +: 16];
      // a negative product rounds its ties down
      mul_up_q[c] <= ~(coef_q[16*c+15] & (|cfg_dq[16*c +: 16]));
    end
  end

  // sum, round, saturate
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = 34'(mul_high_q[c]) * 34'sd256 + 34'(mul_low_q[c]) + 34'sd1 + 34'(mul_up_q[c]);
      scaled[c] = 32'(sum[c] >>> 2);
      if (scaled[c] > 32'sd32767) begin
        sample[c] = 16'h7fff;
      end else if (scaled[c] < -32'sd32768) begin
        sample[c] = 16'h8000;
      end else begin
        sample[c] = scaled[c][15:0];
      end
    end
  end

  lfr_clock_gate u_cg_out (.clk(clk), .en(mul_valid_q), .scan_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge out_gclk) begin
    for (int c = 0; c < 3; c++) begin
      out_data[16*c +: 16] <= sample[c];
    end
  end

endmodule
