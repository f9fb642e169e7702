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

  logic        [30:0] sum_q;
  logic        [30:0] carry_q;
  logic        [15:0] centre_q;
  logic               product_gclk;
  logic               out_gclk;

  logic               product_negative;
  logic        [8:0][30:0] rows;
  logic        [1:0][30:0] reduced;
  logic signed [30:0] total;
  logic signed [18:0] scaled;

  // radix-4 booth rows of minus a times b for an unsigned a below 2^13. Every digit is negated,
  // so a row is negative when its digit is positive. The +1 of each negative row goes into a free
  // low bit of the next row and the last one into row 8.
  function automatic logic [8:0][30:0] booth_rows(input logic [12:0] a, input logic signed [16:0] b);
    logic [14:0]        digits;
    logic [2:0]         digit;
    logic               negative;
    logic               previous;
    logic signed [17:0] magnitude;
    logic signed [17:0] term;
    logic [30:0]        row;
    logic [8:0][30:0]   result;

    digits = {2'b00, a};
    result = '0;
    negative = 1'b0;
    for (int k = 0; k < 7; k++) begin
      previous = negative;
      digit = {digits[2*k+1], digits[2*k], k == 0 ? 1'b0 : digits[2*k-1]};
      negative = ~digit[2] & (digit[1] | digit[0]);
      if (digit[1] ^ digit[0]) begin
        magnitude = 18'(b);
      end else if ((digit == 3'b011) || (digit == 3'b100)) begin
        magnitude = 18'(b) <<< 1;
      end else begin
        magnitude = '0;
      end
      term = negative ? ~magnitude : magnitude;
      row = 31'(term) << (2 * k);
      if (k > 0) begin
        row[2*k-2] = previous;
      end
      result[k] = row;
    end
    result[8][12] = negative;
    return result;
  endfunction

  // carry-save reduction, three rows into two per level
  function automatic logic [1:0][30:0] compress(input logic [8:0][30:0] in_rows);
    logic [8:0][30:0] current;
    logic [30:0]      first;
    logic [30:0]      second;
    logic [30:0]      third;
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

  // kogge-stone prefix merges
  function automatic logic [30:0] merge_generate(input logic [30:0] g, input logic [30:0] p, input int span);
    return g | (p & (g << span));
  endfunction

  function automatic logic [30:0] merge_propagate(input logic [30:0] p, input int span);
    return p & ((p << span) | ~({31{1'b1}} << span));
  endfunction

  // p - rnd(k d, 12) in carry-save form. The centre joins before the shift, which is exact
  // because it is a multiple of 2^12, and the rounding of the subtracted product turns into
  // 2047 + negative.
  assign product_negative = difference[16] & (|factor);

  always_comb begin
    rows = booth_rows(factor, $signed(difference));
    rows[7] = (31'($signed(centre)) << 12) | 31'({product_negative, {11{~product_negative}}});
    reduced = compress(rows);
  end

  lfr_clock_gate u_cg_product (.clk(clk), .en(product_en), .scan_en(scan_en), .gclk(product_gclk));

  always_ff @(posedge product_gclk) begin
    sum_q <= reduced[0];
    carry_q <= reduced[1];
    centre_q <= centre;
  end

  // add, with every prefix level kept as a net because mapping otherwise folds the tree back
  // into a ripple chain
  for (genvar l = 0; l <= 5; l++) begin : g_level
    (* keep *) logic [30:0] carry_generate;
    (* keep *) logic [30:0] carry_propagate;

    if (l == 0) begin : g_first
      assign carry_generate = sum_q & carry_q;
      assign carry_propagate = sum_q ^ carry_q;
    end else begin : g_merge
      assign carry_generate = merge_generate(g_level[l-1].carry_generate, g_level[l-1].carry_propagate, 1 << (l - 1));
      assign carry_propagate = merge_propagate(g_level[l-1].carry_propagate, 1 << (l - 1));
    end
  end

  assign total = sum_q ^ carry_q ^ {g_level[5].carry_generate[29:0], 1'b0};

  assign scaled = total[30:12];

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
