module lfr_cfl (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [31:0] cfg_cfl,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic               mul_valid_q;
  logic signed [24:0] mul_low_q [2];
  logic signed [23:0] mul_high_q [2];
  logic        [1:0]  mul_up_q;
  logic        [15:0] chroma_q [2];
  logic        [15:0] luma_q;
  logic               mul_gclk;
  logic               out_gclk;

  logic        [15:0] factor [2];
  logic signed [33:0] sum [2];
  logic signed [19:0] scaled [2];
  logic        [15:0] sample [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mul_valid_q <= in_valid;
      out_valid <= mul_valid_q;
    end
  end

  // x uses the first factor and b the second
  assign factor[0] = cfg_cfl[15:0];
  assign factor[1] = cfg_cfl[31:16];

  // split products on the luma bytes
  lfr_clock_gate u_cg_mul (.clk(clk), .en(in_valid), .scan_en(scan_en), .gclk(mul_gclk));

  always_ff @(posedge mul_gclk) begin
    luma_q <= in_data[31:16];
    chroma_q[0] <= in_data[15:0];
    chroma_q[1] <= in_data[47:32];
    for (int c = 0; c < 2; c++) begin
      mul_low_q[c] <= $signed(factor[c]) * $signed({1'b0, in_data[23:16]});
      mul_high_q[c] <= $signed(factor[c]) * $signed(in_data[31:24]);
      mul_up_q[c] <= ~((|factor[c]) & (|in_data[31:16]) & (factor[c][15] ^ in_data[31]));
    end
  end

  // chroma joins the sum before the shift, which is exact because it is a multiple of 2^14
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = 34'($signed(chroma_q[c])) * 34'sd16384 + 34'(mul_high_q[c]) * 34'sd256 + 34'(mul_low_q[c]) + 34'sd8191 + 34'(mul_up_q[c]);
      scaled[c] = 20'(sum[c] >>> 14);
      if (scaled[c] > 20'sd32767) begin
        sample[c] = 16'h7fff;
      end else if (scaled[c] < -20'sd32768) begin
        sample[c] = 16'h8000;
      end else begin
        sample[c] = scaled[c][15:0];
      end
    end
  end

  lfr_clock_gate u_cg_out (.clk(clk), .en(mul_valid_q), .scan_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge out_gclk) begin
    out_data[15:0] <= sample[0];
    out_data[31:16] <= luma_q;
    out_data[47:32] <= sample[1];
  end

endmodule
