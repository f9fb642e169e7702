module lfr_mac_lane #(
  parameter int SAMPLES = 3,
  parameter int WEIGHTS = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  issue,
  input  logic                  issue_late,
  input  logic [SAMPLES-1:0]    sample_pick,
  input  logic [WEIGHTS-1:0]    weight_pick,
  input  logic [SAMPLES*16-1:0] samples,
  input  logic [WEIGHTS*12-1:0] weights,
  output logic [27:0]           product
);

  logic               gclk_first;
  logic               gclk_second;
  logic signed [15:0] sample;
  logic [11:0]        weight;
  logic [7*28-1:0]    rows;
  logic [27:0]        partial_sum;
  logic [27:0]        partial_carry;
  logic [27:0]        sum_q;
  logic [27:0]        carry_q;
  logic [27:0]        total;

  lfr_clock_gate u_gate_first (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (gclk_first)
  );

  lfr_clock_gate u_gate_second (
    .clk     (clk),
    .en      (issue_late),
    .scan_en (scan_en),
    .gclk    (gclk_second)
  );

  // operand choice, both operands are zero while the picks are clear
  always_comb begin
    sample = '0;
    weight = '0;
    for (int n = 0; n < SAMPLES; n++) begin
      sample = sample | (samples[n*16 +: 16] & {16{sample_pick[n]}});
    end
    for (int n = 0; n < WEIGHTS; n++) begin
      weight = weight | (weights[n*12 +: 12] & {12{weight_pick[n]}});
    end
  end

  // Radix-4 Booth rows of the weight. Each row carries its inverted sign
  // bit instead of a sign extension, and the last row holds the constant
  // that makes up for it. The +1 of each negative row goes into the free low
  // bits of the next row.
  always_comb begin
    logic [2:0]         digit;
    logic               negative;
    logic signed [16:0] magnitude;
    logic [16:0]        term;
    logic [27:0]        row;
    logic [5:0]         negatives;

    rows = '0;
    for (int k = 0; k < 6; k++) begin
      digit = {weight[2*k+1], weight[2*k], k == 0 ? 1'b0 : weight[2*k-1]};
      negative = digit[2] & ~(digit[1] & digit[0]);
      if (digit[1] ^ digit[0]) begin
        magnitude = 17'(sample);
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = 17'(sample) <<< 1;
      end else begin
        magnitude = '0;
      end
      term = negative ? ~magnitude : magnitude;
      row = 28'({~term[16], term[15:0]}) << (2 * k);
      negatives[k] = negative;
      if (k > 0) begin
        row[2*k-2] = negatives[k-1];
      end
      rows[k*28 +: 28] = row;
    end
    rows[6*28 +: 28] = 28'haab0000 | (28'(negatives[5]) << 10);
  end

  lfr_upsample_compress #(
    .WIDTH (28),
    .ROWS  (7)
  ) u_compress (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge gclk_first) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry;
  end

  // this stage has time to spare, so the adder may be mapped for area
  lfr_upsample_adder #(
    .WIDTH       (28),
    .HOLD_LEVELS (1'b0)
  ) u_adder (
    .a   (sum_q),
    .b   (carry_q),
    .sum (total)
  );

  always_ff @(posedge gclk_second) begin
    product <= total;
  end

endmodule
