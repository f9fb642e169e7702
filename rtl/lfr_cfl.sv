module lfr_cfl (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [31:0] cfg_cfl,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        busy
);

  logic               mul_valid_q;
  logic        [31:0] mul_sum_q [2];
  logic        [31:0] mul_carry_q [2];
  logic        [15:0] luma_q;
  logic               mul_gclk;
  logic               out_gclk;

  logic        [15:0] factor [2];
  logic        [15:0] chroma [2];
  logic               up [2];
  logic        [9:0][31:0] rows [2];
  logic        [1:0][31:0] reduced [2];
  logic signed [31:0] total [2];
  logic signed [17:0] scaled [2];
  logic        [15:0] sample [2];

  // radix-4 booth rows of a times b, the +1 of each negative row goes into a free low bit of the
  // next row and the last one into row 8
  function automatic logic [9:0][31:0] booth_rows(input logic [15:0] a, input logic signed [16:0] b);
    logic [2:0]         digit;
    logic               negative;
    logic               previous;
    logic signed [17:0] magnitude;
    logic signed [17:0] term;
    logic [31:0]        row;
    logic [9:0][31:0]   result;

    result = '0;
    negative = 1'b0;
    for (int k = 0; k < 8; k++) begin
      previous = negative;
      digit = {a[2*k+1], a[2*k], k == 0 ? 1'b0 : a[2*k-1]};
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
    result[8][14] = negative;
    return result;
  endfunction

  // carry-save reduction, three rows into two per level
  function automatic logic [1:0][31:0] compress(input logic [9:0][31:0] in_rows);
    logic [9:0][31:0] current;
    logic [31:0]      first;
    logic [31:0]      second;
    logic [31:0]      third;
    int               count;
    int               next;

    current = in_rows;
    for (count = 10; count > 2; count = next) begin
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
  function automatic logic [31:0] merge_generate(input logic [31:0] g, input logic [31:0] p, input int span);
    return g | (p & (g << span));
  endfunction

  function automatic logic [31:0] merge_propagate(input logic [31:0] p, input int span);
    return p & ((p << span) | ~({32{1'b1}} << span));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mul_valid_q <= in_valid;
      out_valid <= mul_valid_q;
    end
  end

  assign busy = in_valid | mul_valid_q | out_valid;

  // x uses the first factor and b the second
  assign factor[0] = cfg_cfl[15:0];
  assign factor[1] = cfg_cfl[31:16];
  assign chroma[0] = in_data[15:0];
  assign chroma[1] = in_data[47:32];

  // product, chroma and rounding constant in carry-save form. The chroma is a multiple of
  // 2^14 here, so adding it before the shift is exact, and 8191 + up rounds a negative
  // product's ties down.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      up[c] = ~((|factor[c]) & (|in_data[31:16]) & (factor[c][15] ^ in_data[31]));
      rows[c] = booth_rows(in_data[31:16], 17'($signed(factor[c])));
      rows[c][9] = (32'($signed(chroma[c])) << 14) | 32'({up[c], {13{~up[c]}}});
      reduced[c] = compress(rows[c]);
    end
  end

  lfr_clock_gate u_cg_mul (.clk(clk), .en(in_valid), .scan_en(scan_en), .gclk(mul_gclk));

  always_ff @(posedge mul_gclk) begin
    luma_q <= in_data[31:16];
    for (int c = 0; c < 2; c++) begin
      mul_sum_q[c] <= reduced[c][0];
      mul_carry_q[c] <= reduced[c][1];
    end
  end

  // add, with every prefix level kept as a net because mapping otherwise folds the tree back
  // into a ripple chain
  for (genvar c = 0; c < 2; c++) begin : g_add
    for (genvar l = 0; l <= 5; l++) begin : g_level
      (* keep *) logic [31:0] carry_generate;
      (* keep *) logic [31:0] carry_propagate;

      if (l == 0) begin : g_first
        assign carry_generate = mul_sum_q[c] & mul_carry_q[c];
        assign carry_propagate = mul_sum_q[c] ^ mul_carry_q[c];
      end else begin : g_merge
        assign carry_generate = merge_generate(g_level[l-1].carry_generate, g_level[l-1].carry_propagate, 1 << (l - 1));
        assign carry_propagate = merge_propagate(g_level[l-1].carry_propagate, 1 << (l - 1));
      end
    end

    assign total[c] = mul_sum_q[c] ^ mul_carry_q[c] ^ {g_level[5].carry_generate[30:0], 1'b0};
  end

  // round, saturate
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaled[c] = total[c][31:14];
      if (scaled[c] > 18'sd32767) begin
        sample[c] = 16'h7fff;
      end else if (scaled[c] < -18'sd32768) begin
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
