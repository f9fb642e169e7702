module lfr_dequant (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [47:0] cfg_dq,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        busy
);

  logic               coef_valid_q;
  logic        [47:0] coef_q;
  logic               coef_gclk;
  logic               mul_valid_q;
  logic        [32:0] mul_sum_q [3];
  logic        [32:0] mul_carry_q [3];
  logic               mul_gclk;
  logic               out_gclk;

  logic        [8:0][32:0] rows [3];
  logic        [1:0][32:0] reduced [3];
  logic signed [32:0] total [3];
  logic signed [30:0] scaled [3];
  logic        [15:0] sample [3];

  // radix-4 booth rows of a times b, the +1 of each negative row goes into a free low bit of the
  // next row and the last one into row 8
  function automatic logic [8:0][32:0] booth_rows(input logic [15:0] a, input logic signed [16:0] b);
    logic [2:0]         digit;
    logic               negative;
    logic               previous;
    logic signed [17:0] magnitude;
    logic signed [17:0] term;
    logic [32:0]        row;
    logic [8:0][32:0]   result;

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
      row = 33'(term) << (2 * k);
      if (k > 0) begin
        row[2*k-2] = previous;
      end
      result[k] = row;
    end
    result[8][14] = negative;
    return result;
  endfunction

  // carry-save reduction, three rows into two per level
  function automatic logic [1:0][32:0] compress(input logic [8:0][32:0] in_rows);
    logic [8:0][32:0] current;
    logic [32:0]      first;
    logic [32:0]      second;
    logic [32:0]      third;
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
  function automatic logic [32:0] merge_generate(input logic [32:0] g, input logic [32:0] p, input int span);
    return g | (p & (g << span));
  endfunction

  function automatic logic [32:0] merge_propagate(input logic [32:0] p, input int span);
    return p & ((p << span) | ~({33{1'b1}} << span));
  endfunction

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

  assign busy = in_valid | coef_valid_q | mul_valid_q | out_valid;

  // the skid buffer's head select is too slow to feed a multiplier directly
  lfr_clock_gate u_cg_coef (.clk(clk), .en(in_valid), .scan_en(scan_en), .gclk(coef_gclk));

  always_ff @(posedge coef_gclk) begin
    coef_q <= in_data;
  end

  // product and rounding constant in carry-save form
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rows[c] = booth_rows(coef_q[16*c +: 16], {1'b0, cfg_dq[16*c +: 16]});
      // 1 + up, where up is clear for a negative product so that its ties round down
      rows[c][8][1] = ~coef_q[16*c+15] | ~(|cfg_dq[16*c +: 16]);
      rows[c][8][0] = ~rows[c][8][1];
      reduced[c] = compress(rows[c]);
    end
  end

  lfr_clock_gate u_cg_mul (.clk(clk), .en(coef_valid_q), .scan_en(scan_en), .gclk(mul_gclk));

  always_ff @(posedge mul_gclk) begin
    for (int c = 0; c < 3; c++) begin
      mul_sum_q[c] <= reduced[c][0];
      mul_carry_q[c] <= reduced[c][1];
    end
  end

  // add, with every prefix level kept as a net because mapping otherwise folds the tree back
  // into a ripple chain
  for (genvar c = 0; c < 3; c++) begin : g_add
    for (genvar l = 0; l <= 6; l++) begin : g_level
      (* keep *) logic [32:0] carry_generate;
      (* keep *) logic [32:0] carry_propagate;

      if (l == 0) begin : g_first
        assign carry_generate = mul_sum_q[c] & mul_carry_q[c];
        assign carry_propagate = mul_sum_q[c] ^ mul_carry_q[c];
      end else begin : g_merge
        assign carry_generate = merge_generate(g_level[l-1].carry_generate, g_level[l-1].carry_propagate, 1 << (l - 1));
        assign carry_propagate = merge_propagate(g_level[l-1].carry_propagate, 1 << (l - 1));
      end
    end

    assign total[c] = mul_sum_q[c] ^ mul_carry_q[c] ^ {g_level[6].carry_generate[31:0], 1'b0};
  end

  // round, saturate
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] = total[c][32:2];
      if (scaled[c] > 31'sd32767) begin
        sample[c] = 16'h7fff;
      end else if (scaled[c] < -31'sd32768) begin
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
