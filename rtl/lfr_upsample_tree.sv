module lfr_upsample_tree #(
  parameter int LANES = 25,
  parameter int PASSES = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic [1:0]           chan,
  input  logic [11:0]          extreme_pick,
  input  logic [1:0]           phase,
  input  logic                 pass_first,
  input  logic                 pass_final,
  input  logic [3:0]           flags,
  input  logic [479:0]         extremes,
  input  logic [LANES*28-1:0]  products,
  output logic                 allocate,
  output logic [23:0]          result,
  output logic                 busy
);

  localparam int GROUPS = (LANES + 4) / 5;
  localparam int TOTAL_ROWS = PASSES > 1 ? GROUPS + 1 : GROUPS;

  typedef struct packed {
    logic [1:0]         chan;
    logic [1:0]         phase;
    logic               first;
    logic               final_pass;
    logic [3:0]         flags;
    logic signed [15:0] minimum;
    logic signed [15:0] maximum;
  } side_t;

  logic [4:1]                gclk_stage;
  logic [3:1]                valid;
  side_t                     side_one;
  side_t                     side_two;
  side_t                     side_three;
  side_t                     side_four;
  logic [79:0]               minima;
  logic [79:0]               maxima;
  logic signed [15:0]        minimum;
  logic signed [15:0]        maximum;
  logic [30:0]               group_sum [GROUPS];
  logic [30:0]               group_q [GROUPS];
  logic [TOTAL_ROWS*33-1:0]  total_rows;
  logic [32:0]               total_sum;
  logic [32:0]               total_carry;
  logic [32:0]               total;
  logic [32:0]               total_q;
  logic [2:0]                negative;
  logic [34:0]               extended [3];
  logic [34:0]               bias;
  logic [34:0]               low_bias;
  logic [34:0]               high_bias;
  logic [34:0]               rounded;
  logic [3*35-1:0]           low_rows;
  logic [3*35-1:0]           high_rows;
  logic [34:0]               low_sum;
  logic [34:0]               low_carry;
  logic [34:0]               low_difference;
  logic [34:0]               high_sum;
  logic [34:0]               high_carry;
  logic [34:0]               high_difference;
  logic signed [15:0]        clamped;

  // stage gates follow the issue valid down the pipeline
  for (genvar s = 1; s <= 4; s++) begin : g_gate
    logic enable;

    if (s == 1) begin : g_first
      assign enable = issue;
    end else begin : g_later
      assign enable = valid[s-1];
    end

    lfr_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .scan_en (scan_en),
      .gclk    (gclk_stage[s])
    );
  end

  // kept apart from the lane copies of the same valid
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], issue};
    end
  end

  // window minimum and maximum of the issued channel, each copy of the
  // one-hot channel pick serves a quarter of the column extremes
  always_comb begin
    logic [159:0] picked;
    picked = '0;
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 3; c++) begin
        picked[q*40 +: 40] = picked[q*40 +: 40] | (extremes[c*160 + q*40 +: 40] & {40{extreme_pick[q*3+c]}});
      end
    end
    minima = picked[79:0];
    maxima = picked[159:80];
  end

  lfr_upsample_range u_minimum (
    .values  (minima),
    .minimum (minimum),
    .maximum ()
  );

  lfr_upsample_range u_maximum (
    .values  (maxima),
    .minimum (),
    .maximum (maximum)
  );

  always_ff @(posedge gclk_stage[1]) begin
    side_one.chan <= chan;
    side_one.phase <= phase;
    side_one.first <= pass_first;
    side_one.final_pass <= pass_final;
    side_one.flags <= flags;
    side_one.minimum <= minimum;
    side_one.maximum <= maximum;
  end

  always_ff @(posedge gclk_stage[2]) begin
    side_two <= side_one;
  end

  // tree, five lanes per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = LANES - 5 * g < 5 ? LANES - 5 * g : 5;

    logic [MEMBERS*31-1:0] rows;
    logic [30:0]           partial_sum;
    logic [30:0]           partial_carry;

    for (genvar n = 0; n < MEMBERS; n++) begin : g_member
      assign rows[n*31 +: 31] = 31'($signed(products[(5*g+n)*28 +: 28]));
    end

    lfr_upsample_compress #(
      .WIDTH (31),
      .ROWS  (MEMBERS)
    ) u_compress (
      .rows  (rows),
      .sum   (partial_sum),
      .carry (partial_carry)
    );

    lfr_upsample_adder #(
      .WIDTH (31)
    ) u_adder (
      .a   (partial_sum),
      .b   (partial_carry),
      .sum (group_sum[g])
    );
  end

  always_ff @(posedge gclk_stage[3]) begin
    side_three <= side_two;
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= group_sum[g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_total_row
    assign total_rows[g*33 +: 33] = 33'($signed(group_q[g]));
  end

  // later passes add to the first
  if (PASSES > 1) begin : g_accumulate
    assign total_rows[GROUPS*33 +: 33] = side_three.first ? 33'd0 : total_q;
  end

  lfr_upsample_compress #(
    .WIDTH (33),
    .ROWS  (TOTAL_ROWS)
  ) u_compress_total (
    .rows  (total_rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  lfr_upsample_adder #(
    .WIDTH (33)
  ) u_adder_total (
    .a   (total_sum),
    .b   (total_carry),
    .sum (total)
  );

  always_ff @(posedge gclk_stage[4]) begin
    side_four <= side_three;
    total_q <= total;
  end

  // one sign copy for each of the three sums below, to split the fanout
  for (genvar k = 0; k < 3; k++) begin : g_sign
    (* keep *)
    always_ff @(posedge gclk_stage[4]) begin
      negative[k] <= total[32];
    end
  end

  // with one pass every pass is the final one, and no flop holds the constant
  if (PASSES == 1) begin : g_one_pass
    assign allocate = valid[3];
  end else begin : g_passes
    assign allocate = valid[3] && side_three.final_pass;
  end

  assign busy = issue || valid != '0;

  // Round half away from zero and compare with the window range in parallel.
  // The rounded value is below the minimum when total + bias - minimum * 2^11
  // is negative, and above the maximum when total + bias - 2^11 - maximum *
  // 2^11 is not negative.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      extended[k] = {{2{negative[k]}}, total_q};
    end
  end

  assign bias = {24'd0, ~negative[0], {10{negative[0]}}};
  assign low_bias = {24'd0, ~negative[1], {10{negative[1]}}};
  assign high_bias = {24'hffffff, ~negative[2], {10{negative[2]}}};
  assign low_rows = {~(35'($signed(side_four.minimum)) << 11), low_bias, extended[1]};
  assign high_rows = {~(35'($signed(side_four.maximum)) << 11), high_bias, extended[2]};

  lfr_upsample_adder #(
    .WIDTH (35)
  ) u_adder_round (
    .a   (extended[0]),
    .b   (bias),
    .sum (rounded)
  );

  lfr_upsample_compress #(
    .WIDTH (35),
    .ROWS  (3)
  ) u_compress_low (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  lfr_upsample_adder #(
    .WIDTH (35)
  ) u_adder_low (
    .a   (low_sum),
    .b   (low_carry | 35'd1),
    .sum (low_difference)
  );

  lfr_upsample_compress #(
    .WIDTH (35),
    .ROWS  (3)
  ) u_compress_high (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  lfr_upsample_adder #(
    .WIDTH (35)
  ) u_adder_high (
    .a   (high_sum),
    .b   (high_carry | 35'd1),
    .sum (high_difference)
  );

  // the window range lies inside 16 bits, so the clamp also saturates
  always_comb begin
    if (low_difference[34]) begin
      clamped = side_four.minimum;
    end else if (!high_difference[34]) begin
      clamped = side_four.maximum;
    end else begin
      clamped = rounded[26:11];
    end
  end

  assign result = {side_four.flags, side_four.phase, side_four.chan, clamped};

endmodule
