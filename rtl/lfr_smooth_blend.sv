module lfr_smooth_blend (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_en,
  input  logic        out_en,
  input  logic        flush,
  input  logic        edge_pass,
  input  logic [12:0] factor,
  input  logic [15:0] centre,
  input  logic [16:0] difference,
  output logic [15:0] out
);

  logic signed [24:0] low_q;
  logic signed [22:0] high_q;
  logic        [15:0] centre_q;
  logic               negative_q;
  logic               product_gclk;
  logic               out_gclk;

  logic signed [30:0] sum;
  logic signed [18:0] scaled;

  // blend product split on the factor, which is at most 4096
  lfr_clock_gate u_cg_product (.clk(clk), .en(product_en), .scan_en(scan_en), .gclk(product_gclk));

  always_ff @(posedge product_gclk) begin
    low_q <= $signed(difference) * $signed({1'b0, factor[6:0]});
    high_q <= $signed(difference) * $signed({1'b0, factor[12:7]});
    centre_q <= centre;
    negative_q <= difference[16] & (|factor);
  end

  // p - rnd(k d, 12) as one sum: the centre joins before the shift, which is exact because it
  // is a multiple of 2^12, and the rounding of the subtracted product turns into 2047 + negative
  assign sum = 31'($signed(centre_q)) * 31'sd4096 - 31'(high_q) * 31'sd128 - 31'(low_q) + 31'sd2047 + 31'(negative_q);
  assign scaled = 19'(sum >>> 12);

  lfr_clock_gate u_cg_out (.clk(clk), .en(out_en), .scan_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge out_gclk) begin
    if (flush) begin
      out <= '0;
    end else if (edge_pass) begin
      out <= centre_q;
    end else if (scaled > 19'sd32767) begin
      out <= 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      out <= 16'h8000;
    end else begin
      out <= scaled[15:0];
    end
  end

endmodule
