module lfr_mac_lane #(
  parameter int SAMPLES = 3,
  parameter int WEIGHTS = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  issue,
  input  logic [SAMPLES-1:0]    sample_pick,
  input  logic [WEIGHTS-1:0]    weight_pick,
  input  logic [SAMPLES*16-1:0] samples,
  input  logic [WEIGHTS*12-1:0] weights,
  output logic [27:0]           sum,
  output logic [27:0]           carry
);

  logic               gclk;
  logic [5:0]         option_single [WEIGHTS];
  logic [5:0]         option_double [WEIGHTS];
  logic [5:0]         option_negative [WEIGHTS];
  logic signed [15:0] sample;
  logic [5:0]         single;
  logic [5:0]         double;
  logic [5:0]         negative;
  logic [6*28-1:0]    rows;
  logic [27:0]        partial_sum;
  logic [27:0]        partial_carry;
  logic [27:0]        sum_q;
  logic [27:1]        carry_q;

  lfr_clock_gate u_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Booth digits are taken ahead of the weight pick, which keeps the pick as
  // the last gate before the rows. Lanes share the encoders once flattened.
  always_comb begin
    logic [11:0] option;
    logic [2:0]  digit;

    for (int n = 0; n < WEIGHTS; n++) begin
      option = weights[n*12 +: 12];
      for (int k = 0; k < 6; k++) begin
        digit = {option[2*k+1], option[2*k], k == 0 ? 1'b0 : option[2*k-1]};
        option_single[n][k] = digit[1] ^ digit[0];
        option_double[n][k] = digit == 3'b011 || digit == 3'b100;
        option_negative[n][k] = digit[2] & ~(digit[1] & digit[0]);
      end
    end
  end

  // operand choice, both operands are zero while the picks are clear
  always_comb begin
    sample = '0;
    single = '0;
    double = '0;
    negative = '0;
    for (int n = 0; n < SAMPLES; n++) begin
      sample = sample | (samples[n*16 +: 16] & {16{sample_pick[n]}});
    end
    for (int n = 0; n < WEIGHTS; n++) begin
      single = single | (option_single[n] & {6{weight_pick[n]}});
      double = double | (option_double[n] & {6{weight_pick[n]}});
      negative = negative | (option_negative[n] & {6{weight_pick[n]}});
    end
  end

  // Radix-4 Booth rows, each offset by 2^16 so that it is never negative,
  // with the +1 of a negative row in the free low bits of the next one. The
  // tree adds back the offsets and the +1 of the top row for all lanes at once,
  // which keeps six rows here and their sum below 2^28.
  always_comb begin
    logic [16:0] magnitude;
    logic [16:0] term;
    logic [27:0] row;

    rows = '0;
    for (int k = 0; k < 6; k++) begin
      magnitude = (17'(sample) & {17{single[k]}}) | ((17'(sample) <<< 1) & {17{double[k]}});
      term = negative[k] ? ~magnitude : magnitude;
      row = 28'({~term[16], term[15:0]}) << (2 * k);
      if (k > 0) begin
        row[2*k-2] = negative[k-1];
      end
      rows[k*28 +: 28] = row;
    end
  end

  lfr_upsample_compress #(
    .WIDTH (28),
    .ROWS  (6)
  ) u_compress (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge gclk) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry[27:1];
  end

  assign sum = sum_q;
  assign carry = {carry_q, 1'b0};

endmodule
