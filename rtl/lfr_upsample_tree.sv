module lfr_upsample_tree #(
  parameter int LANES = 25
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic [1:0]           chan,
  input  logic [11:0]          extreme_pick,
  input  logic [1:0]           phase,
  input  logic                 closes,
  input  logic [3:0]           flags,
  input  logic [LANES*2-1:0]   segment,
  input  logic [10:0]          partial,
  input  logic [479:0]         extremes,
  input  logic [179:0]         weights,
  input  logic [LANES*28-1:0]  sums,
  input  logic [LANES*28-1:0]  carries,
  output logic                 allocate,
  output logic [23:0]          result,
  output logic                 busy
);

  localparam int GROUPS = (LANES + 4) / 5;
  localparam bit PACKED = LANES < 25;
  localparam int TOTAL_ROWS = PACKED ? 4 : 3;

  // Each lane leaves out 2^16 of every Booth row, and the tree puts back
  // the sum for all lanes here, modulo 2^33. Packed, a sample closes on the
  // five lanes of its last window column.
  localparam longint LANE_OFFSET = longint'(PACKED ? 5 : LANES) * 64'h5550000;
  localparam logic [32:0] OFFSET = 33'(-LANE_OFFSET);

  typedef struct packed {
    logic [1:0] chan;
    logic [1:0] phase;
    logic       closes;
    logic [3:0] flags;
  } side_t;

  typedef struct packed {
    logic       second_write;
    logic [3:0] second_target;
    logic       first_write;
    logic       first_starts;
    logic [3:0] first_target;
  } partial_t;

  logic [4:1]                gclk_stage;
  logic [3:1]                valid;
  side_t                     side_one;
  side_t                     side_two;
  side_t                     side_three;
  side_t                     side_four;
  logic [79:0]               minima;
  logic [79:0]               maxima;
  logic [4:0]                minimum_pick;
  logic [4:0]                maximum_pick;
  logic [4:0]                minimum_pick_q;
  logic [4:0]                maximum_pick_q;
  logic                      range_load;
  logic                      gclk_range;
  logic signed [15:0]        minimum;
  logic signed [15:0]        maximum;
  logic signed [15:0]        minimum_q;
  logic signed [15:0]        maximum_q;
  logic signed [15:0]        minimum_four;
  logic signed [15:0]        maximum_four;
  logic [14:0]               top_negative;
  logic [14:0]               top_negative_q;
  logic [4:0]                top_count;
  logic [4:0]                top_count_q;
  logic [30:0]               group_sum [GROUPS];
  logic [30:0]               group_carry [GROUPS];
  logic [30:0]               group_sum_q [GROUPS];
  logic [30:1]               group_carry_q [GROUPS];
  logic [GROUPS*66-1:0]      middle_rows;
  logic [32:0]               middle_sum;
  logic [32:0]               middle_carry;
  logic [32:0]               middle_sum_q;
  logic [32:1]               middle_carry_q;
  logic [32:0]               offset;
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
  logic [LANES-1:0]          closing_lanes;
  logic [32:0]               closing_partial;

  function automatic int weight_index(input int row, input int col);
    int low;
    int high;
    low = row < col ? row : col;
    high = row < col ? col : row;
    return low * (9 - low) / 2 + high;
  endfunction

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

  always_ff @(posedge gclk_stage[1]) begin
    side_one.chan <= chan;
    side_one.phase <= phase;
    side_one.closes <= closes;
    side_one.flags <= flags;
  end

  always_ff @(posedge gclk_stage[2]) begin
    side_two <= side_one;
  end

  always_ff @(posedge gclk_stage[3]) begin
    side_three <= side_two;
  end

  always_ff @(posedge gclk_stage[4]) begin
    side_four <= side_three;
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

  // Compare in the second issue cycle of a channel and select in the third,
  // then hold the range for its later phases. This relies on the window and
  // the channel pick holding through the channel's four or more issues.
  always_comb begin
    logic signed [15:0] low [5];
    logic signed [15:0] high [5];
    logic               low_less [5][5];
    logic               high_less [5][5];

    for (int a = 0; a < 5; a++) begin
      low[a] = minima[a*16 +: 16];
      high[a] = maxima[a*16 +: 16];
    end

    // one comparison per pair, any one of equal values will do
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        low_less[a][b] = 1'b0;
        high_less[a][b] = 1'b0;
        if (b > a) begin
          low_less[a][b] = low[a] < low[b];
          high_less[a][b] = high[a] < high[b];
        end
      end
    end

    for (int a = 0; a < 5; a++) begin
      minimum_pick[a] = 1'b1;
      maximum_pick[a] = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (b < a) begin
          minimum_pick[a] = minimum_pick[a] & ~low_less[b][a];
          maximum_pick[a] = maximum_pick[a] & high_less[b][a];
        end else if (b > a) begin
          minimum_pick[a] = minimum_pick[a] & low_less[a][b];
          maximum_pick[a] = maximum_pick[a] & ~high_less[a][b];
        end
      end
    end
  end

  always_ff @(posedge gclk_stage[2]) begin
    minimum_pick_q <= minimum_pick;
    maximum_pick_q <= maximum_pick;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_load <= 1'b0;
    end else begin
      range_load <= valid[1] && side_one.phase == 2'd0 && side_one.closes;
    end
  end

  always_comb begin
    minimum = '0;
    maximum = '0;
    for (int a = 0; a < 5; a++) begin
      minimum = minimum | (minima[a*16 +: 16] & {16{minimum_pick_q[a]}});
      maximum = maximum | (maxima[a*16 +: 16] & {16{maximum_pick_q[a]}});
    end
  end

  lfr_clock_gate u_gate_range (
    .clk     (clk),
    .en      (range_load),
    .scan_en (scan_en),
    .gclk    (gclk_range)
  );

  always_ff @(posedge gclk_range) begin
    minimum_q <= minimum;
    maximum_q <= maximum;
  end

  always_ff @(posedge gclk_stage[4]) begin
    minimum_four <= minimum_q;
    maximum_four <= maximum_q;
  end

  // groups of five lanes, carry-save in and out
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = LANES - 5 * g < 5 ? LANES - 5 * g : 5;

    logic [MEMBERS*62-1:0] rows;

    for (genvar n = 0; n < MEMBERS; n++) begin : g_member
      assign rows[n*62 +: 31] = 31'(sums[(5*g+n)*28 +: 28] & {28{closing_lanes[5*g+n]}});
      assign rows[n*62 + 31 +: 31] = 31'(carries[(5*g+n)*28 +: 28] & {28{closing_lanes[5*g+n]}});
    end

    lfr_upsample_compress #(
      .WIDTH (31),
      .ROWS  (2 * MEMBERS)
    ) u_compress (
      .rows  (rows),
      .sum   (group_sum[g]),
      .carry (group_carry[g])
    );
  end

  always_ff @(posedge gclk_stage[2]) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_q[g] <= group_sum[g];
      group_carry_q[g] <= group_carry[g][30:1];
    end
  end

  // all groups into one carry-save pair
  for (genvar g = 0; g < GROUPS; g++) begin : g_middle_row
    assign middle_rows[g*66 +: 33] = 33'(group_sum_q[g]);
    assign middle_rows[g*66 + 33 +: 33] = 33'({group_carry_q[g], 1'b0});
  end

  lfr_upsample_compress #(
    .WIDTH (33),
    .ROWS  (2 * GROUPS)
  ) u_compress_middle (
    .rows  (middle_rows),
    .sum   (middle_sum),
    .carry (middle_carry)
  );

  // Negative top Booth rows over the 25 kernel positions. The weights only
  // change between frames, but the count is still registered on its own to
  // keep the weight registers off the adder.
  always_comb begin
    logic [11:0] weight;

    for (int w = 0; w < 15; w++) begin
      weight = weights[w*12 +: 12];
      top_negative[w] = weight[11] & ~(weight[10] & weight[9]);
    end
  end

  always_ff @(posedge gclk_stage[2]) begin
    top_negative_q <= top_negative;
  end

  always_comb begin
    logic [31:0] positions;
    logic [1:0]  pair [16];
    logic [2:0]  quad [8];
    logic [3:0]  octet [4];
    logic [4:0]  half [2];

    positions = '0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        positions[i*5+j] = top_negative_q[weight_index(i, j)];
      end
    end
    for (int n = 0; n < 16; n++) begin
      pair[n] = 2'(positions[2*n]) + 2'(positions[2*n+1]);
    end
    for (int n = 0; n < 8; n++) begin
      quad[n] = 3'(pair[2*n]) + 3'(pair[2*n+1]);
    end
    for (int n = 0; n < 4; n++) begin
      octet[n] = 4'(quad[2*n]) + 4'(quad[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      half[n] = 5'(octet[2*n]) + 5'(octet[2*n+1]);
    end
    top_count = half[0] + half[1];
  end

  always_ff @(posedge gclk_stage[3]) begin
    middle_sum_q <= middle_sum;
    middle_carry_q <= middle_carry[32:1];
    top_count_q <= top_count;
  end

  // Row offsets, and the +1 of each negative top row once per sample, with
  // its closing issue. Every phase uses the same 25 weights, so one count
  // serves all.
  assign offset = OFFSET | (33'(side_three.closes ? top_count_q : 5'd0) << 10);

  assign total_rows[0 +: 33] = middle_sum_q;
  assign total_rows[33 +: 33] = {middle_carry_q, 1'b0};
  assign total_rows[66 +: 33] = offset;

  if (PACKED) begin : g_closing_partial
    assign total_rows[99 +: 33] = closing_partial;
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
    total_q <= total;
  end

  // one sign copy for each of the three sums below, to split the fanout
  for (genvar k = 0; k < 3; k++) begin : g_sign
    (* keep *)
    always_ff @(posedge gclk_stage[4]) begin
      negative[k] <= total[32];
    end
  end

  // Packed lanes also carry the early products of up to two later samples,
  // in lane order. Each adds into the partial sum of its sample, which the
  // closing issue of that sample takes up.
  if (PACKED) begin : g_packed
    logic [LANES*2-1:0] segment_one;
    partial_t           partial_one;
    partial_t           partial_two;
    partial_t           partial_three;
    logic [32:0]        accumulated [12];
    logic [32:0]        segment_total [2];
    logic [11:0]        closing_select;
    logic [11:0]        first_select;

    always_ff @(posedge gclk_stage[1]) begin
      segment_one <= segment;
      partial_one <= partial;
    end

    always_ff @(posedge gclk_stage[2]) begin
      partial_two <= partial_one;
    end

    always_ff @(posedge gclk_stage[3]) begin
      partial_three <= partial_two;
    end

    for (genvar k = 0; k < LANES; k++) begin : g_closing_lane
      assign closing_lanes[k] = segment_one[k*2 +: 2] == 2'd1;
    end

    // partial sum reads
    always_comb begin
      closing_partial = '0;
      for (int e = 0; e < 12; e++) begin
        closing_select[e] = {side_three.chan, side_three.phase} == 4'(e);
        first_select[e] = !partial_three.first_starts && partial_three.first_target == 4'(e);
        closing_partial = closing_partial | (accumulated[e] & {33{closing_select[e]}});
      end
    end

    // segment 2 goes on with a sample or starts one, segment 3 starts one
    for (genvar s = 0; s < 2; s++) begin : g_segment
      localparam int ROWS = s == 0 ? 4 : 3;

      logic [LANES-1:0]  member;
      logic [30:0]       group_sum [GROUPS];
      logic [30:0]       group_carry [GROUPS];
      logic [30:0]       group_sum_q [GROUPS];
      logic [30:1]       group_carry_q [GROUPS];
      logic [4:0]        member_count;
      logic [GROUPS*66-1:0] middle_rows;
      logic [32:0]       middle_sum;
      logic [32:0]       middle_carry;
      logic [32:0]       middle_sum_q;
      logic [32:1]       middle_carry_q;
      logic [32:0]       segment_offset;
      logic [ROWS*33-1:0] rows;
      logic [32:0]       rows_sum;
      logic [32:0]       rows_carry;

      for (genvar k = 0; k < LANES; k++) begin : g_member
        assign member[k] = segment_one[k*2 +: 2] == 2'(s + 2);
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int MEMBERS = LANES - 5 * g < 5 ? LANES - 5 * g : 5;

        logic [MEMBERS*62-1:0] group_rows;

        for (genvar n = 0; n < MEMBERS; n++) begin : g_lane
          assign group_rows[n*62 +: 31] = 31'(sums[(5*g+n)*28 +: 28] & {28{member[5*g+n]}});
          assign group_rows[n*62 + 31 +: 31] = 31'(carries[(5*g+n)*28 +: 28] & {28{member[5*g+n]}});
        end

        lfr_upsample_compress #(
          .WIDTH (31),
          .ROWS  (2 * MEMBERS)
        ) u_compress (
          .rows  (group_rows),
          .sum   (group_sum[g]),
          .carry (group_carry[g])
        );

        assign middle_rows[g*66 +: 33] = 33'(group_sum_q[g]);
        assign middle_rows[g*66 + 33 +: 33] = 33'({group_carry_q[g], 1'b0});
      end

      always_ff @(posedge gclk_stage[2]) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_sum_q[g] <= group_sum[g];
          group_carry_q[g] <= group_carry[g][30:1];
        end
        member_count <= 5'($countones(member));
      end

      lfr_upsample_compress #(
        .WIDTH (33),
        .ROWS  (2 * GROUPS)
      ) u_compress_middle (
        .rows  (middle_rows),
        .sum   (middle_sum),
        .carry (middle_carry)
      );

      always_ff @(posedge gclk_stage[3]) begin
        middle_sum_q <= middle_sum;
        middle_carry_q <= middle_carry[32:1];
        segment_offset <= 33'(-(33'(member_count) * 33'h5550000));
      end

      assign rows[0 +: 33] = middle_sum_q;
      assign rows[33 +: 33] = {middle_carry_q, 1'b0};
      assign rows[66 +: 33] = segment_offset;

      if (s == 0) begin : g_continue
        logic [32:0] continued;

        always_comb begin
          continued = '0;
          for (int e = 0; e < 12; e++) begin
            continued = continued | (accumulated[e] & {33{first_select[e]}});
          end
        end

        assign rows[99 +: 33] = continued;
      end

      lfr_upsample_compress #(
        .WIDTH (33),
        .ROWS  (ROWS)
      ) u_compress_total (
        .rows  (rows),
        .sum   (rows_sum),
        .carry (rows_carry)
      );

      lfr_upsample_adder #(
        .WIDTH (33)
      ) u_adder_total (
        .a   (rows_sum),
        .b   (rows_carry),
        .sum (segment_total[s])
      );
    end

    always_ff @(posedge gclk_stage[4]) begin
      for (int e = 0; e < 12; e++) begin
        if (partial_three.first_write && partial_three.first_target == 4'(e)) begin
          accumulated[e] <= segment_total[0];
        end
        if (partial_three.second_write && partial_three.second_target == 4'(e)) begin
          accumulated[e] <= segment_total[1];
        end
      end
    end

    assign allocate = valid[3] && side_three.closes;
  end else begin : g_direct
    // every issue closes a sample, and no flop holds the constant
    assign closing_lanes = '1;
    assign allocate = valid[3];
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
  assign low_rows = {~(35'(minimum_four) << 11), low_bias, extended[1]};
  assign high_rows = {~(35'(maximum_four) << 11), high_bias, extended[2]};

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
      clamped = minimum_four;
    end else if (!high_difference[34]) begin
      clamped = maximum_four;
    end else begin
      clamped = rounded[26:11];
    end
  end

  assign result = {side_four.flags, side_four.phase, side_four.chan, clamped};

  // checks

  logic [179:0] check_weights;

  always_ff @(posedge clk) begin
    check_weights <= weights;
  end

  // top_negative_q loads a cycle after the lanes took the weights
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (issue || valid != '0) begin
        assert (weights == check_weights) else $error("weights change while an issue is in the lanes or the tree");
      end
    end
  end

endmodule
