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
  logic signed [15:0] floor_q;
  logic               up_q;
  logic        [15:0] magnitude_q;
  logic        [33:0] weighted_sum_q;
  logic        [33:0] weighted_carry_q;
  logic        [31:0] gap_sum_q;
  logic        [31:0] gap_carry_q;

  logic sum_gclk;
  logic product_gclk;
  logic average_gclk;
  logic difference_gclk;
  logic gap_gclk;
  logic factor_gclk;

  logic        [15:0][33:0] weighted_rows;
  logic        [1:0][33:0] weighted;
  logic        [33:0] total;
  logic signed [16:0] below;
  logic signed [16:0] above;
  logic        [8:0][31:0] product_rows;
  logic        [15:0][33:0] rows;
  logic        [1:0][33:0] reduced;
  logic        [33:0] adder_sum [2];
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

  // carry-save reduction of the first used rows, three rows into two per level
  function automatic logic [1:0][33:0] compress(input logic [15:0][33:0] in_rows, input int used);
    logic [15:0][33:0] current;
    logic [33:0]       first;
    logic [33:0]       second;
    logic [33:0]       third;
    int                count;
    int                next;

    current = in_rows;
    for (count = used; count > 2; count = next) begin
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

  // kogge-stone prefix merges
  function automatic logic [33:0] merge_generate(input logic [33:0] g, input logic [33:0] p, input int span);
    return g | (p & (g << span));
  endfunction

  function automatic logic [33:0] merge_propagate(input logic [33:0] p, input int span);
    return p & ((p << span) | ~({34{1'b1}} << span));
  endfunction

  // the average and the gap product's adders, with every prefix level kept as a net because
  // mapping otherwise folds the tree back into a ripple chain
  for (genvar a = 0; a < 2; a++) begin : g_add
    for (genvar l = 0; l <= 6; l++) begin : g_level
      (* keep *) logic [33:0] carry_generate;
      (* keep *) logic [33:0] carry_propagate;

      if (l == 0 && a == 0) begin : g_average
        assign carry_generate = weighted_sum_q & weighted_carry_q;
        assign carry_propagate = weighted_sum_q ^ weighted_carry_q;
      end else if (l == 0) begin : g_product
        assign carry_generate = 34'(gap_sum_q & gap_carry_q);
        assign carry_propagate = 34'(gap_sum_q ^ gap_carry_q);
      end else begin : g_merge
        assign carry_generate = merge_generate(g_level[l-1].carry_generate, g_level[l-1].carry_propagate, 1 << (l - 1));
        assign carry_propagate = merge_propagate(g_level[l-1].carry_propagate, 1 << (l - 1));
      end
    end

    assign adder_sum[a] = g_level[0].carry_propagate ^ {g_level[6].carry_generate[32:0], 1'b0};
  end

  // neighbour sums
  lfr_clock_gate u_cg_sum (.clk(clk), .en(sum_en), .scan_en(scan_en), .gclk(sum_gclk));

  always_ff @(posedge sum_gclk) begin
    centre_q <= window[79:64];
    side_q <= at(window, 1, 0) + at(window, 1, 2) + at(window, 0, 1) + at(window, 2, 1);
    corner_q <= at(window, 0, 0) + at(window, 0, 2) + at(window, 2, 0) + at(window, 2, 2);
  end

  // weighted sum in carry-save form, one row per set bit of the weights:
  // 3428 = 2^11 + 2^10 + 2^8 + 2^6 + 2^5 + 2^2, 13333 = 2^13 + 2^12 + 2^10 + 2^4 + 2^2 + 1 and
  // 2194 = 2^11 + 2^7 + 2^4 + 2^1
  always_comb begin
    weighted_rows[0] = 34'(centre_q) << 11;
    weighted_rows[1] = 34'(centre_q) << 10;
    weighted_rows[2] = 34'(centre_q) << 8;
    weighted_rows[3] = 34'(centre_q) << 6;
    weighted_rows[4] = 34'(centre_q) << 5;
    weighted_rows[5] = 34'(centre_q) << 2;
    weighted_rows[6] = 34'(side_q) << 13;
    weighted_rows[7] = 34'(side_q) << 12;
    weighted_rows[8] = 34'(side_q) << 10;
    weighted_rows[9] = 34'(side_q) << 4;
    weighted_rows[10] = 34'(side_q) << 2;
    weighted_rows[11] = 34'(side_q);
    weighted_rows[12] = 34'(corner_q) << 11;
    weighted_rows[13] = 34'(corner_q) << 7;
    weighted_rows[14] = 34'(corner_q) << 4;
    weighted_rows[15] = 34'(corner_q) << 1;
    weighted = compress(weighted_rows, 16);
  end

  lfr_clock_gate u_cg_product (.clk(clk), .en(product_en), .scan_en(scan_en), .gclk(product_gclk));

  always_ff @(posedge product_gclk) begin
    weighted_sum_q <= weighted[0];
    weighted_carry_q <= weighted[1];
  end

  // average as floor and rounding carry, ties away from zero
  assign total = adder_sum[0];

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
    product_rows = booth_rows(magnitude_q, {1'b0, inv});
    product_rows[4][7] = 1'b1;
    rows = '0;
    for (int k = 0; k < 9; k++) begin
      rows[k] = 34'(product_rows[k]);
    end
    reduced = compress(rows, 9);
  end

  lfr_clock_gate u_cg_gap (.clk(clk), .en(gap_en), .scan_en(scan_en), .gclk(gap_gclk));

  always_ff @(posedge gap_gclk) begin
    gap_sum_q <= reduced[0][31:0];
    gap_carry_q <= reduced[1][31:0];
  end

  // blend factor of this channel, 4 (3072 - gap) clamped to 0 .. 4096
  assign gap = adder_sum[1][31:8];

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
