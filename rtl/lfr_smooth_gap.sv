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
  logic        [31:0] gap_sum_q;
  logic        [31:0] gap_carry_q;

  logic sum_gclk;
  logic product_gclk;
  logic average_gclk;
  logic difference_gclk;
  logic gap_gclk;
  logic factor_gclk;

  logic signed [33:0] total;
  logic signed [16:0] below;
  logic signed [16:0] above;
  logic        [8:0][31:0] rows;
  logic        [1:0][31:0] reduced;
  logic        [31:0] product;
  logic        [23:0] gap;

  // column i and row j of the window, centre at (1, 1)
  function automatic logic signed [17:0] at(input logic [143:0] w, input int i, input int j);
    return 18'($signed(w[16*(3*i+j) +: 16]));
  endfunction

  // radix-4 booth rows of the unsigned a times b, the +1 of each negative row goes into a free
  // low bit of the next row, and the top digit is never negative
  function automatic logic [8:0][31:0] booth_rows(input logic [15:0] a, input logic signed [16:0] b);
    logic [17:0]        digits;
    logic [2:0]         digit;
    logic               negative;
    logic               previous;
    logic signed [17:0] magnitude;
    logic signed [17:0] term;
    logic [31:0]        row;
    logic [8:0][31:0]   result;

    digits = {2'b00, a};
    result = '0;
    negative = 1'b0;
    for (int k = 0; k < 9; k++) begin
      previous = negative;
      digit = {digits[2*k+1], digits[2*k], k == 0 ? 1'b0 : digits[2*k-1]};
      negative = digit[2] & ~(digit[1] & digit[0]);
      if (digit[1] ^ digit[0]) begin
        magnitude = 18'(b);
      end else if ((digit == 3'b011) || (digit == 3'b100)) begin
        magnitude = 18'(b) <<< 1;
      end else begin
        magnitude = '0;
      end
      term = negative ? ~magnitude : magnitude;
      row = 32'(term) << (2 * k);
      if (k > 0) begin
        row[2*k-2] = previous;
      end
      result[k] = row;
    end
    return result;
  endfunction

  // carry-save reduction, three rows into two per level
  function automatic logic [1:0][31:0] compress(input logic [8:0][31:0] in_rows);
    logic [8:0][31:0] current;
    logic [31:0]      first;
    logic [31:0]      second;
    logic [31:0]      third;
    int               count;
    int               next;

    current = in_rows;
    for (count = 9; count > 2; count = next) begin
      next = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        first = current[k];
        second = current[k+1];
        third = current[k+2];
        current[next] = first ^ second ^ third;
        current[next+1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        current[next] = current[k];
        next += 1;
      end
    end
    return current[1:0];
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

  // gap product and its rounding constant in carry-save form, the 128 takes the free bit 7 of row 4
  always_comb begin
    rows = booth_rows(magnitude_q, {1'b0, inv});
    rows[4][7] = 1'b1;
    reduced = compress(rows);
  end

  lfr_clock_gate u_cg_gap (.clk(clk), .en(gap_en), .scan_en(scan_en), .gclk(gap_gclk));

  always_ff @(posedge gap_gclk) begin
    gap_sum_q <= reduced[0];
    gap_carry_q <= reduced[1];
  end

  // blend factor of this channel, 4 (3072 - gap) clamped to 0 .. 4096
  assign product = gap_sum_q + gap_carry_q;
  assign gap = product[31:8];

  lfr_clock_gate u_cg_factor (.clk(clk), .en(factor_en), .scan_en(scan_en), .gclk(factor_gclk));

  always_ff @(posedge factor_gclk) begin
    if (gap >= 24'd3072) begin
      factor <= '0;
    end else if (gap <= 24'd2048) begin
      factor <= 13'd4096;
    end else begin
      factor <= 13'(14'd12288 - {gap[11:0], 2'b00});
    end
  end

endmodule
