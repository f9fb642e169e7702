module lfr_smooth_gap (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        sum_en,
  input  logic        product_en,
  input  logic        average_en,
  input  logic        difference_en,
  input  logic        gap_en,
  input  logic        factor_en,
  input  logic [143:0] window,
  input  logic [15:0] inv,
  output logic [15:0] centre,
  output logic [16:0] difference,
  output logic [12:0] factor
);

  logic signed [17:0] side_q;
  logic signed [17:0] corner_q;
  logic signed [15:0] centre_q;
  logic signed [28:0] centre_prod_q;
  logic signed [31:0] side_prod_q;
  logic signed [29:0] corner_prod_q;
  logic signed [15:0] floor_q;
  logic               up_q;
  logic        [15:0] magnitude_q;
  logic        [23:0] gap_low_q;
  logic        [23:0] gap_high_q;

  logic sum_gclk;
  logic product_gclk;
  logic average_gclk;
  logic difference_gclk;
  logic gap_gclk;
  logic factor_gclk;

  logic signed [33:0] total;
  logic signed [16:0] below;
  logic signed [16:0] above;
  logic        [24:0] gap;

  // column i and row j of the window, centre at (1, 1)
  function automatic logic signed [17:0] at(input logic [143:0] w, input int i, input int j);
    return 18'($signed(w[16*(3*i+j) +: 16]));
  endfunction

  // neighbour sums
  lfr_clock_gate u_cg_sum (.clk(clk), .en(sum_en), .scan_en(scan_en), .gclk(sum_gclk));

  always_ff @(posedge sum_gclk) begin
    centre_q <= window[79:64];
    side_q <= at(window, 1, 0) + at(window, 1, 2) + at(window, 0, 1) + at(window, 2, 1);
    corner_q <= at(window, 0, 0) + at(window, 0, 2) + at(window, 2, 0) + at(window, 2, 2);
  end

  // constant products
  lfr_clock_gate u_cg_product (.clk(clk), .en(product_en), .scan_en(scan_en), .gclk(product_gclk));

  always_ff @(posedge product_gclk) begin
    centre_prod_q <= 29'(centre_q) * 29'sd3428;
    side_prod_q <= 32'(side_q) * 32'sd13333;
    corner_prod_q <= 30'(corner_q) * 30'sd2194;
  end

  // average as floor and rounding carry, ties away from zero
  assign total = 34'(centre_prod_q) + 34'(side_prod_q) + 34'(corner_prod_q);

  lfr_clock_gate u_cg_average (.clk(clk), .en(average_en), .scan_en(scan_en), .gclk(average_gclk));

  always_ff @(posedge average_gclk) begin
    floor_q <= total[31:16];
    up_q <= total[15] & (~total[33] | (|total[14:0]));
  end

  // the weights are positive and sum to one, so the average needs no saturation.
  // centre_q is read three stages after it was loaded, which is safe because slots start
  // at least four cycles apart.
  assign below = 17'(centre_q) - 17'(floor_q) - 17'(up_q);
  assign above = 17'(floor_q) + 17'(up_q) - 17'(centre_q);

  lfr_clock_gate u_cg_difference (.clk(clk), .en(difference_en), .scan_en(scan_en), .gclk(difference_gclk));

  always_ff @(posedge difference_gclk) begin
    centre <= centre_q;
    difference <= below;
    magnitude_q <= below[16] ? above[15:0] : below[15:0];
  end

  // gap product split on the bytes of the inverse factor
  lfr_clock_gate u_cg_gap (.clk(clk), .en(gap_en), .scan_en(scan_en), .gclk(gap_gclk));

  always_ff @(posedge gap_gclk) begin
    gap_low_q <= magnitude_q * inv[7:0];
    gap_high_q <= magnitude_q * inv[15:8];
  end

  // blend factor of this channel, 4 (3072 - gap) clamped to 0 .. 4096
  assign gap = 25'(gap_high_q) + 25'(gap_low_q[23:8]) + 25'(gap_low_q[7]);

  lfr_clock_gate u_cg_factor (.clk(clk), .en(factor_en), .scan_en(scan_en), .gclk(factor_gclk));

  always_ff @(posedge factor_gclk) begin
    if (gap >= 25'd3072) begin
      factor <= '0;
    end else if (gap <= 25'd2048) begin
      factor <= 13'd4096;
    end else begin
      factor <= 13'(14'd12288 - {gap[11:0], 2'b00});
    end
  end

endmodule
