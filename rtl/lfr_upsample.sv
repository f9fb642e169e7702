module lfr_upsample #(
  parameter int LANES = 25
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         rst_port,
  input  logic         scan_en,
  input  logic         st_valid,
  input  logic [47:0]  st_data,
  input  logic [15:0]  st_tile,
  input  logic [8:0]   st_flags,
  input  logic [3:0]   st_lf_flags,
  input  logic [179:0] cfg_upw,
  input  logic         lfq_credit,
  input  logic         pv_out_ready,
  output logic         st_credit,
  output logic         st_credit_next,
  output logic         lfq_push,
  output logic [47:0]  lfq_data,
  output logic [15:0]  lfq_tile,
  output logic [3:0]   lfq_flags,
  output logic         pv_out_valid,
  output logic [15:0]  pv_out_data,
  output logic [1:0]   pv_out_chan,
  output logic [1:0]   pv_out_phase,
  output logic [3:0]   pv_out_flags,
  output logic         pv_frame_done,
  output logic         pv_out_fire,
  output logic         busy
);

  localparam bit PACKED = LANES < 25;
  localparam int ACTIVE = PACKED ? LANES : 25;
  localparam int GROUPS = (ACTIVE + 4) / 5;
  localparam int SLOT = PACKED ? (300 + LANES - 1) / LANES : 12;
  localparam int SPAN = 4;
  localparam int COUNT_BITS = $clog2(SLOT);
  localparam int SAMPLE_OPTIONS = PACKED ? SLOT : 3;
  localparam int WEIGHT_OPTIONS = PACKED ? SLOT : 4;
  localparam int LATENCY_LIMIT = 10;
  localparam int TAIL_FIRST = 7;

  // The preview queue holds 19 samples. When the next slot is decided, up to
  // 7 samples of the running slot have not reached the port register, and
  // the new slot adds 12, so back-to-back slots need 19 entries.
  localparam int PV_DEPTH = 19;

  // stream flags
  logic        flag_lf;
  logic        flag_row_first;
  logic        flag_row_last;
  logic        flag_img_left;
  logic        flag_flush;
  logic        flag_strip_first;
  logic        flag_strip_last;
  logic        flag_frame_last;

  assign flag_lf = st_flags[0];
  assign flag_row_first = st_flags[1];
  assign flag_row_last = st_flags[2];
  assign flag_img_left = st_flags[3];
  assign flag_flush = st_flags[5];
  assign flag_strip_first = st_flags[6];
  assign flag_strip_last = st_flags[7];
  assign flag_frame_last = st_flags[8];

  // stream capture

  logic signed [9:0] column;
  logic signed [9:0] column_next;
  logic              in_strip_next;
  logic [2:0]        row_count;
  logic [1:0]        flush_count;
  logic              single_row;
  logic [2:0]        row_count_next;
  logic [1:0]        flush_count_next;
  logic              single_row_next;
  logic [1:0]        copies_next;
  logic [9:0]        control_next;
  logic [14:0]       mirror_next;
  logic              gclk_capture;

  logic [47:0]       entry_data;
  logic [15:0]       entry_tile;
  logic [3:0]        entry_lf_flags;
  logic [9:0]        entry_control;
  logic [14:0]       entry_mirror;
  logic [7:0]        entry_slots;
  logic [2:0]        entry_slot_last;
  logic              entry_in_strip;
  logic [1:0]        entry_seam;

  // Window row i takes stream row s-4+i through the vertical mirror. The
  // result is the slot of that row among rows s-4 to s (slot 4 is row s).
  // Below row 4 only rows -1 and -2 need the top mirror, and only the two
  // flush rows need the bottom one, so small counts are enough.
  function automatic logic [14:0] mirror_rows(input logic [2:0] row, input logic [1:0] flushed, input logic single);
    logic [2:0] slot;
    logic [14:0] rows;
    for (int i = 0; i < 5; i++) begin
      slot = 3'(i);
      if (single) begin
        slot = 3'd2;
      end else if (row >= 3'd2) begin
        if (int'(row) + i < 4) begin
          slot = 3'(7 - 2 * int'(row) - i);
        end
        if (flushed != 2'd0 && i + int'(flushed) >= 5) begin
          slot = 3'(9 - i - 2 * int'(flushed));
        end
      end
      rows[i*3 +: 3] = slot;
    end
    return rows;
  endfunction

  always_comb begin
    if (!flag_row_first) begin
      column_next = column + 10'sd1;
    end else if (flag_img_left) begin
      column_next = 10'sd0;
    end else begin
      column_next = -10'sd2;
    end
    in_strip_next = column_next >= 0 && column_next < 10'sd256;
  end

  // stream row within the strip, saturated at 4, and the flush rows seen
  always_comb begin
    row_count_next = row_count;
    flush_count_next = flush_count;
    single_row_next = single_row;
    if (flag_row_first) begin
      if (flag_strip_first) begin
        row_count_next = '0;
        flush_count_next = '0;
        single_row_next = 1'b0;
      end else begin
        if (row_count != 3'd4) begin
          row_count_next = row_count + 3'd1;
        end
        if (flag_flush) begin
          flush_count_next = flush_count + 2'd1;
          if (flush_count == 2'd0 && row_count_next == 3'd1) begin
            single_row_next = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      flush_count <= '0;
      single_row <= 1'b0;
    end else if (st_valid) begin
      row_count <= row_count_next;
      flush_count <= flush_count_next;
      single_row <= single_row_next;
    end
  end

  // window entries that the row end repeats from the window itself
  always_comb begin
    copies_next = 2'd0;
    if (flag_row_last) begin
      if (column_next < 10'sd256) begin
        copies_next = 2'd2;
      end else if (column_next == 10'sd256) begin
        copies_next = 2'd1;
      end
    end
  end

  assign control_next = {
    flag_frame_last,
    flag_strip_last,
    flag_lf & ~flag_flush,
    row_count_next >= 3'd2,
    copies_next,
    flag_row_last,
    flag_row_first & flag_row_last & flag_img_left,
    flag_row_first & flag_img_left,
    flag_row_first
  };

  assign mirror_next = mirror_rows(row_count_next, flush_count_next, single_row_next);

  lfr_clock_gate u_gate_capture (
    .clk     (clk),
    .en      (st_valid),
    .scan_en (scan_en),
    .gclk    (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    column <= column_next;
    entry_data <= st_data;
    entry_tile <= st_tile;
    entry_lf_flags <= st_lf_flags;
    entry_control <= control_next;
    for (int i = 0; i < 4; i++) begin
      entry_slots[i*2 +: 2] <= mirror_next[i*3 +: 2];
    end
    entry_slot_last <= mirror_next[14:12];
    entry_in_strip <= in_strip_next;
    entry_seam <= {column_next >= 10'sd256, column_next[0]};
  end

  // Window rows 0 to 3 never take slot 4 (row s), so their slots are kept in
  // two bits each.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_mirror[i*3 +: 3] = {1'b0, entry_slots[i*2 +: 2]};
    end
    entry_mirror[14:12] = entry_slot_last;
  end

  // column assembly: read in cycle 1, data in cycle 3, write back in cycle 4
  // and column queues in cycle 5

  logic [4:1]  stage;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [3:0]  seam_write;
  logic [7:0]  queue_select;
  logic [7:0]  column_select;
  logic [2:0]  write_index;
  logic        gclk_assemble;
  logic        gclk_range;
  logic [3:0]  gclk_seam;
  logic [63:0] ram_rdata [3];
  logic [63:0] ram_wdata [3];
  logic [111:0] assembled [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      ram_ce <= 1'b0;
      seam_write <= '0;
      queue_select <= '0;
      column_select <= '0;
      write_index <= '0;
    end else begin
      stage <= {stage[3:1], st_valid};
      ram_ce <= (st_valid && in_strip_next) || (stage[3] && entry_in_strip);
      for (int k = 0; k < 4; k++) begin
        seam_write[k] <= stage[2] && !entry_in_strip && entry_seam == k;
      end
      for (int e = 0; e < 8; e++) begin
        queue_select[e] <= stage[3] && write_index == e;
      end
      column_select <= queue_select;
      if (stage[4]) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  // The address only loads with a stream entry or a write back, so it holds
  // while the zone clock is stopped. The macro ignores it while ce is low.
  always_ff @(posedge clk) begin
    ram_we <= stage[3];
    if (stage[3]) begin
      ram_addr <= column[7:0];
    end else if (st_valid) begin
      ram_addr <= column_next[7:0];
    end
  end

  lfr_clock_gate u_gate_assemble (
    .clk     (clk),
    .en      (stage[3]),
    .scan_en (scan_en),
    .gclk    (gclk_assemble)
  );

  lfr_clock_gate u_gate_range (
    .clk     (clk),
    .en      (stage[4]),
    .scan_en (scan_en),
    .gclk    (gclk_range)
  );

  for (genvar k = 0; k < 4; k++) begin : g_seam_gate
    lfr_clock_gate u_gate (
      .clk     (clk),
      .en      (seam_write[k]),
      .scan_en (scan_en),
      .gclk    (gclk_seam[k])
    );
  end

  lfr_sram_256x64 u_ram_x (
    .clk     (clk),
    .scan_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  lfr_sram_256x64 u_ram_y (
    .clk     (clk),
    .scan_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  lfr_sram_256x64 u_ram_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  for (genvar c = 0; c < 3; c++) begin : g_column
    lfr_upsample_column u_column (
      .gclk_assemble (gclk_assemble),
      .gclk_range    (gclk_range),
      .gclk_seam     (gclk_seam),
      .rdata         (ram_rdata[c]),
      .sample        (entry_data[c*16 +: 16]),
      .mirror        (entry_mirror),
      .use_seam      (!entry_in_strip),
      .seam_index    (entry_seam),
      .wdata         (ram_wdata[c]),
      .column        (assembled[c])
    );
  end

  // window feed state
  logic [7:0]   read_select [3];
  logic [7:0]   available [3];
  logic         feed_ready [3];
  logic         feed_completing [3];
  logic         feed_lf [3];
  logic [3:0]   feed_flags [3];
  logic         feed_skipping [3];
  logic         feed_load [3];
  logic [1:0]   feed_mode [3];
  logic [7:0]   feed_select [3];
  logic         feed_popped [3];
  logic         feed_popping [3];
  logic         feed_active [3];
  logic         take [3];
  logic [559:0] window [3];

  // column queues, one per channel, and the control and LF fields they share

  logic [111:0] column_read [3];
  logic [29:0]  control_read;
  logic [67:0]  lf_read;

  // The columns are written a cycle after the control and LF fields, once
  // the minimum and maximum are ready. That is still in time, because a feed
  // takes an entry no earlier than the cycle after its push and loads the
  // window from the queue in the cycle after the take.
  for (genvar c = 0; c < 3; c++) begin : g_queue
    lfr_upsample_queue #(
      .WIDTH (112),
      .READS (1)
    ) u_queue (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_select (column_select),
      .write_data   (assembled[c]),
      .read_select  (feed_select[c]),
      .read_data    (column_read[c])
    );
  end

  lfr_upsample_queue #(
    .WIDTH (10),
    .READS (3)
  ) u_queue_control (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_select (queue_select),
    .write_data   (entry_control),
    .read_select  ({read_select[2], read_select[1], read_select[0]}),
    .read_data    (control_read)
  );

  lfr_upsample_queue #(
    .WIDTH (68),
    .READS (1)
  ) u_queue_lf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_select (queue_select),
    .write_data   ({entry_lf_flags, entry_tile, entry_data}),
    .read_select  (feed_select[0]),
    .read_data    (lf_read)
  );

  // window feeds and windows

  for (genvar c = 0; c < 3; c++) begin : g_channel
    lfr_upsample_feed u_feed (
      .clk           (clk),
      .rst           (rst),
      .push          (stage[4]),
      .head          (control_read[c*10 +: 10]),
      .take          (take[c]),
      .read_select   (read_select[c]),
      .available     (available[c]),
      .ready         (feed_ready[c]),
      .completing    (feed_completing[c]),
      .carries_lf    (feed_lf[c]),
      .out_flags     (feed_flags[c]),
      .skipping      (feed_skipping[c]),
      .load          (feed_load[c]),
      .load_mode     (feed_mode[c]),
      .load_select   (feed_select[c]),
      .popped        (feed_popped[c]),
      .popping       (feed_popping[c]),
      .active        (feed_active[c])
    );

    lfr_upsample_window u_window (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (feed_load[c]),
      .mode    (feed_mode[c]),
      .column  (column_read[c]),
      .window  (window[c])
    );
  end

  assign st_credit = feed_popped[2];
  // st_credit at the next edge: the front end's zone opens for it one cycle ahead
  assign st_credit_next = feed_popping[2];

  // slot schedule: X loads its completing column in the cycle before slot
  // cycle 0, Y before cycle SPAN and B before cycle 2*SPAN

  logic                  start;
  logic                  start_q;
  logic                  launch;
  logic                  launch_q;
  logic                  ahead;
  logic                  next_ahead;
  logic                  next_slot;
  logic                  tail_on;
  logic                  tail_done;
  logic                  tail_ready;
  logic                  next_tail;
  logic                  slot_end;
  logic                  next_end;
  logic                  run;
  logic [COUNT_BITS-1:0] count;
  logic                  next_run;
  logic [COUNT_BITS-1:0] next_count;
  logic                  in_use [3];
  logic                  due_y;
  logic                  due_b;
  logic [4:0]            window_use_q;
  logic [4:0]            use_after_start;
  logic [4:0]            use_after_run;
  logic                  can_start;
  logic                  room;
  logic                  caught_up;
  logic                  lf_open;
  logic [2:0]            lf_credits;
  logic [4:0]            committed;
  logic [4:0]            read_count;
  logic [2:0]            skipped;
  logic [9:0]            behind_y;
  logic [9:0]            behind_b;
  logic [9:0]            lead_b;
  logic                  follow_y;
  logic                  follow_b;
  logic [3:0]            flags_x;
  logic [3:0]            flags_b;

  always_comb begin
    next_run = start_q || launch_q || (run && !slot_end);
    if (start_q) begin
      next_count = '0;
    end else if (launch_q) begin
      next_count = COUNT_BITS'(TAIL_FIRST);
    end else begin
      next_count = count + 1'b1;
    end
  end

  assign next_slot = next_run && !next_ahead;

  // A window is in use from the load of its completing column to its last
  // issue. Use and due refer to the load in the next cycle and are
  // registered a cycle ahead, so that the start decision only selects.
  function automatic logic [4:0] window_use(input logic running, input logic [COUNT_BITS-1:0] position);
    logic [4:0] use_flags;
    use_flags[0] = running && position <= COUNT_BITS'(SPAN - 2);
    use_flags[1] = running && position >= COUNT_BITS'(SPAN - 1) && position <= COUNT_BITS'(2 * SPAN - 2);
    use_flags[2] = running && position >= COUNT_BITS'(2 * SPAN - 1) && position <= COUNT_BITS'(3 * SPAN - 2);
    use_flags[3] = running && position == COUNT_BITS'(SPAN - 1);
    use_flags[4] = running && position == COUNT_BITS'(2 * SPAN - 1);
    return use_flags;
  endfunction

  assign use_after_start = window_use(1'b1, '0);
  assign use_after_run = window_use(next_slot && !next_end, next_count + 1'b1);
  assign in_use[0] = window_use_q[0];
  assign in_use[1] = window_use_q[1];
  assign in_use[2] = window_use_q[2];
  assign due_y = window_use_q[3];
  assign due_b = window_use_q[4];

  assign can_start = !start_q && (!run || count >= COUNT_BITS'(SLOT - 2));
  assign room = 5'(committed - read_count) <= 5'(PV_DEPTH - 12);
  assign lf_open = lf_credits != 3'd0;

  // Y and B must reach the same column before their own load cycles. The
  // counts are the non-completing entries that X has taken and Y or B not
  // yet. They are updated from registered takes, one cycle late, to keep the
  // counter steps off the decision path, and the limits are one lower for it.
  assign caught_up = behind_y < 10'(SPAN) && behind_b < 10'(2 * SPAN);

  // Y only takes entries that X has taken, and B only those that Y has
  // taken, because a B pop frees the entry for the front end. The counts are
  // one cycle late, so the takes of the last cycle are added back here.
  function automatic logic follows(input logic [9:0] late_count, input logic ahead_took, input logic own_took);
    if (ahead_took && !own_took) begin
      return 1'b1;
    end else if (own_took && !ahead_took) begin
      return late_count > 10'd1;
    end else begin
      return late_count != 10'd0;
    end
  endfunction

  assign follow_y = follows(behind_y, skipped[0], skipped[1]);
  assign follow_b = follows(lead_b, skipped[1], skipped[2]);

  assign start = can_start && tail_ready && feed_ready[0] && feed_completing[0] && room && caught_up && (lf_open || !feed_lf[0]);

  // Packed, a slot also issues the products of the next pixel that only need
  // the four older window columns, from cycle 7 on. That work counts when
  // the X window holds those columns by then, which a row end allows if the
  // next row's first entries are already queued. Otherwise the next pixel
  // starts after a lead-in that issues only this work, once all three
  // windows hold their older columns.
  if (PACKED) begin : g_lead
    assign launch = !run && !start_q && !launch_q && !tail_done && feed_completing[0] && feed_completing[1] && feed_completing[2];
    assign next_ahead = launch_q || (ahead && !start_q);
    assign tail_ready = run ? tail_on : tail_done;
    assign next_tail = next_ahead || (next_count == COUNT_BITS'(TAIL_FIRST) ? feed_completing[0] : tail_on);

    // without the early work, a slot ends with its last closing issue
    assign slot_end = count == COUNT_BITS'(SLOT - 1) || (count == COUNT_BITS'(11) && !tail_on);
    assign next_end = next_count == COUNT_BITS'(SLOT - 1) || (next_count == COUNT_BITS'(11) && !next_tail);

    always_ff @(posedge clk) begin
      if (rst) begin
        launch_q <= 1'b0;
        ahead <= 1'b0;
        tail_on <= 1'b0;
        tail_done <= 1'b0;
      end else begin
        launch_q <= launch;
        ahead <= next_ahead && next_run;
        if (next_run) begin
          tail_on <= next_tail;
        end
        if (start || start_q) begin
          tail_done <= 1'b0;
        end else if (run && slot_end) begin
          tail_done <= tail_on;
        end
      end
    end
  end else begin : g_no_lead
    assign launch = 1'b0;
    assign launch_q = 1'b0;
    assign ahead = 1'b0;
    assign next_ahead = 1'b0;
    assign tail_on = 1'b0;
    assign tail_done = 1'b0;
    assign tail_ready = 1'b1;
    assign next_tail = 1'b0;
    assign slot_end = count == COUNT_BITS'(SLOT - 1);
    assign next_end = next_count == COUNT_BITS'(SLOT - 1);
  end

  assign take[0] = start || (!in_use[0] && feed_ready[0] && !feed_completing[0] && (lf_open || !feed_lf[0]));
  assign take[1] = due_y || (!in_use[1] && follow_y && feed_ready[1] && !feed_completing[1]);
  assign take[2] = due_b || (!in_use[2] && follow_b && feed_ready[2] && !feed_completing[2]);

  // Kept apart from the issue copies, which are the same function.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      window_use_q <= '0;
      run <= 1'b0;
      count <= '0;
      committed <= '0;
      skipped <= '0;
      behind_y <= '0;
      behind_b <= '0;
      lead_b <= '0;
      lf_credits <= 3'd4;
      lfq_push <= 1'b0;
    end else begin
      start_q <= start;
      window_use_q <= start ? use_after_start : use_after_run;
      run <= next_run;
      if (start_q || launch_q || run) begin
        count <= next_count;
      end
      if (start_q) begin
        committed <= committed + 5'd12;
      end
      skipped <= {feed_skipping[2], feed_skipping[1], feed_skipping[0]};
      behind_y <= behind_y + 10'(skipped[0]) - 10'(skipped[1]);
      behind_b <= behind_b + 10'(skipped[0]) - 10'(skipped[2]);
      lead_b <= lead_b + 10'(skipped[1]) - 10'(skipped[2]);
      lf_credits <= lf_credits - 3'(take[0] && feed_lf[0]) + 3'(lfq_credit);
      lfq_push <= take[0] && feed_lf[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flags_x <= feed_flags[0];
    end
    if (due_b) begin
      flags_b <= feed_flags[2];
    end
  end

  assign lfq_data = lf_read[47:0];
  assign lfq_tile = lf_read[63:48];
  assign lfq_flags = lf_read[67:64];

  // Issue registers, one copy per group of five lanes. The one-hot operand
  // picks are all zero while no phase is issued, which isolates the lanes.

  logic [1:0]                            next_chan;
  logic [1:0]                            next_phase;
  logic [SAMPLE_OPTIONS-1:0]             next_sample_pick;
  logic [WEIGHT_OPTIONS-1:0]             next_weight_pick;
  logic                                  next_closes;
  logic [ACTIVE*2-1:0]                   next_segment;
  logic [10:0]                           next_partial;
  logic [3:0]                            next_flags;
  logic [GROUPS-1:0]                     issue;
  logic [GROUPS-1:0][SAMPLE_OPTIONS-1:0] sample_pick;
  logic [GROUPS-1:0][WEIGHT_OPTIONS-1:0] weight_pick;
  logic                                  side_issue;
  logic [1:0]                            side_chan;
  logic [3:0][2:0]                       side_pick;
  logic [1:0]                            side_phase;
  logic                                  side_closes;
  logic [ACTIVE*2-1:0]                   side_segment;
  logic [10:0]                           side_partial;
  logic [3:0]                            side_flags;

  always_comb begin
    next_chan = 2'(next_count / SPAN);
    next_phase = 2'(next_count % 4);
    next_flags[0] = next_chan == 2'd0 && next_phase == 2'd0 && flags_x[0];
    next_flags[1] = next_chan == 2'd2 && next_phase == 2'd3 && flags_b[1];
    next_flags[2] = next_chan == 2'd2 && next_phase == 2'd3 && flags_b[2];
    next_flags[3] = next_chan == 2'd2 && next_phase == 2'd3 && flags_b[3];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_issue
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        issue[g] <= 1'b0;
      end else begin
        issue[g] <= next_run;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      sample_pick[g] <= next_sample_pick;
      weight_pick[g] <= next_weight_pick;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      side_issue <= 1'b0;
    end else begin
      side_issue <= next_run;
    end
  end

  // The side fields only matter with side_issue, so they hold between slots.
  for (genvar q = 0; q < 4; q++) begin : g_side_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (next_run) begin
        side_pick[q] <= 3'd1 << next_chan;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_run) begin
      side_chan <= next_chan;
      side_phase <= next_phase;
      side_flags <= next_flags;
    end
  end

  function automatic int weight_index(input int row, input int col);
    int low;
    int high;
    low = row < col ? row : col;
    high = row < col ? col : row;
    return low * (9 - low) / 2 + high;
  endfunction

  // Packed schedule. Item n of a pixel is one product. Items 0 to 239 use
  // the four older window columns, 20 per sample in sample order, with
  // column (n / 5) % 4 and row n % 5. Items 240 to 299 use the new column,
  // five per sample, and lanes 0 to 4 issue them for sample (c, p) in slot
  // cycle 4c + p, which closes it. The older columns fill the free lanes in
  // item order, from cycle 7 of the slot before into this one. Y waits for
  // cycle 11 and B for cycle 15, because at a row end the next row's first
  // four columns shift into a window only after its last closing issue.
  function automatic int early_item(input int cycle, input int lane);
    int item;
    item = 0;
    for (int step = TAIL_FIRST; step < TAIL_FIRST + SLOT; step++) begin
      for (int k = step % SLOT < 12 ? 5 : 0; k < LANES; k++) begin
        if (item < 240 && step >= TAIL_FIRST + 4 * (item / 80)) begin
          if (step % SLOT == cycle && k == lane) begin
            return item;
          end
          item++;
        end
      end
    end
    return -1;
  endfunction

  function automatic int lane_item(input int cycle, input int lane);
    if (cycle < 12 && lane < 5) begin
      return 240 + cycle * 5 + lane;
    end
    return early_item(cycle, lane);
  endfunction

  // lane segments: 0 idle, 1 closing, 2 first early sample, 3 second
  function automatic logic [ACTIVE*2-1:0] segment_codes(input int cycle);
    logic [ACTIVE*2-1:0] codes;
    int first;
    int item;
    codes = '0;
    first = early_item(cycle, cycle < 12 ? 5 : 0);
    for (int k = 0; k < ACTIVE; k++) begin
      item = lane_item(cycle, k);
      if (item >= 240) begin
        codes[k*2 +: 2] = 2'd1;
      end else if (item >= 0) begin
        codes[k*2 +: 2] = item / 20 == first / 20 ? 2'd2 : 2'd3;
      end
    end
    return codes;
  endfunction

  // {second present, second sample, first present, first starts, first sample}
  function automatic logic [10:0] partial_fields(input int cycle);
    logic [10:0] fields;
    int first;
    int last;
    fields = '0;
    first = early_item(cycle, cycle < 12 ? 5 : 0);
    last = first;
    for (int k = 0; k < ACTIVE; k++) begin
      if (lane_item(cycle, k) >= 0 && lane_item(cycle, k) < 240) begin
        last = lane_item(cycle, k);
      end
    end
    if (first >= 0) begin
      fields[3:0] = 4'(first / 20);
      fields[4] = first % 20 == 0;
      fields[5] = 1'b1;
    end
    if (last / 20 != first / 20) begin
      fields[9:6] = 4'(last / 20);
      fields[10] = 1'b1;
    end
    return fields;
  endfunction

  // MAC lanes

  logic [LANES-1:0]                lane_issue;
  logic [LANES*SAMPLE_OPTIONS-1:0] lane_sample_pick;
  logic [LANES*WEIGHT_OPTIONS-1:0] lane_weight_pick;
  logic [LANES*SAMPLE_OPTIONS*16-1:0] lane_samples;
  logic [LANES*WEIGHT_OPTIONS*12-1:0] lane_weights;
  logic [LANES*28-1:0]             lane_sums;
  logic [LANES*28-1:0]             lane_carries;

  if (PACKED) begin : g_packed
    logic [ACTIVE*2-1:0] segment_table [SLOT];
    logic [10:0]         partial_table [SLOT];
    logic [10:0]         partial_now;
    logic                head;

    // Every lane picks option t in slot cycle t. Early products of the next
    // pixel only count when its windows are ready, see g_lead.
    assign next_sample_pick = SAMPLE_OPTIONS'(next_run) << next_count;
    assign next_weight_pick = WEIGHT_OPTIONS'(next_run) << next_count;
    assign next_closes = next_slot && next_count < COUNT_BITS'(12);

    for (genvar t = 0; t < SLOT; t++) begin : g_table
      localparam logic [ACTIVE*2-1:0] SEGMENTS = segment_codes(t);
      localparam logic [10:0] PARTIAL = partial_fields(t);

      assign segment_table[t] = SEGMENTS;
      assign partial_table[t] = PARTIAL;
    end

    // next_count reaches SLOT after a slot's last cycle when no start follows,
    // past the end of the tables, so both are read only while next_run is high
    assign partial_now = next_run ? partial_table[next_count] : '0;
    assign head = next_count < COUNT_BITS'(TAIL_FIRST);
    assign next_segment = next_run ? segment_table[next_count] : '0;
    assign next_partial = {
      partial_now[10] && (head ? next_slot : next_tail),
      partial_now[9:6],
      partial_now[5] && (head ? next_slot : next_tail),
      partial_now[4:0]
    };

    always_ff @(posedge clk) begin
      if (next_run) begin
        side_closes <= next_closes;
        side_segment <= next_segment;
        side_partial <= next_partial;
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lane_issue[k] = issue[k/5];
      assign lane_sample_pick[k*SAMPLE_OPTIONS +: SAMPLE_OPTIONS] = sample_pick[k/5];
      assign lane_weight_pick[k*WEIGHT_OPTIONS +: WEIGHT_OPTIONS] = weight_pick[k/5];

      for (genvar t = 0; t < SLOT; t++) begin : g_option
        localparam int ITEM = lane_item(t, k);
        localparam int OPTION = k * SLOT + t;
        localparam int CHAN = ITEM >= 240 ? (ITEM - 240) / 20 : ITEM / 80;
        localparam int PHASE = ITEM >= 240 ? (ITEM - 240) / 5 % 4 : ITEM / 20 % 4;
        localparam int ROW = ITEM % 5;
        localparam int COL = ITEM >= 240 ? 4 : ITEM / 5 % 4;
        localparam int WINDOW_COL = ITEM >= 240 ? 4 : COL + 1;

        if (ITEM >= 0) begin : g_tap
          localparam int KROW = (PHASE / 2) != 0 ? 4 - ROW : ROW;
          localparam int KCOL = (PHASE % 2) != 0 ? 4 - COL : COL;
          assign lane_samples[OPTION*16 +: 16] = window[CHAN][WINDOW_COL*112 + ROW*16 +: 16];
          assign lane_weights[OPTION*12 +: 12] = cfg_upw[weight_index(KROW, KCOL)*12 +: 12];
        end else begin : g_none
          assign lane_samples[OPTION*16 +: 16] = '0;
          assign lane_weights[OPTION*12 +: 12] = '0;
        end
      end
    end
  end else begin : g_direct
    assign next_sample_pick = SAMPLE_OPTIONS'(next_run) << next_chan;
    assign next_weight_pick = WEIGHT_OPTIONS'(next_run) << next_phase;
    assign next_closes = 1'b1;
    assign next_segment = '0;
    assign next_partial = '0;

    // Every issue closes a sample. These are constants rather than registers:
    // a register with a constant input and no reset is undefined until its
    // first load in the RTL, while synthesis ties it off.
    assign side_closes = 1'b1;
    assign side_segment = '0;
    assign side_partial = '0;

    // lane k owns window position k
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int ROW = k / 5;
      localparam int COL = k % 5;

      if (k < ACTIVE) begin : g_used
        assign lane_issue[k] = issue[k/5];
        assign lane_sample_pick[k*SAMPLE_OPTIONS +: SAMPLE_OPTIONS] = sample_pick[k/5];
        assign lane_weight_pick[k*WEIGHT_OPTIONS +: WEIGHT_OPTIONS] = weight_pick[k/5];

        for (genvar c = 0; c < 3; c++) begin : g_sample
          assign lane_samples[(k*3 + c)*16 +: 16] = window[c][COL*112 + ROW*16 +: 16];
        end

        for (genvar p = 0; p < 4; p++) begin : g_weight
          localparam int KROW = (p / 2) != 0 ? 4 - ROW : ROW;
          localparam int KCOL = (p % 2) != 0 ? 4 - COL : COL;
          assign lane_weights[(k*4 + p)*12 +: 12] = cfg_upw[weight_index(KROW, KCOL)*12 +: 12];
        end
      end else begin : g_idle
        assign lane_issue[k] = 1'b0;
        assign lane_sample_pick[k*SAMPLE_OPTIONS +: SAMPLE_OPTIONS] = '0;
        assign lane_weight_pick[k*WEIGHT_OPTIONS +: WEIGHT_OPTIONS] = '0;
        assign lane_samples[k*3*16 +: 3*16] = '0;
        assign lane_weights[k*4*12 +: 4*12] = '0;
      end
    end
  end

  lfr_mac_lane #(
    .SAMPLES (SAMPLE_OPTIONS),
    .WEIGHTS (WEIGHT_OPTIONS)
  ) u_lane [LANES-1:0] (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue       (lane_issue),
    .sample_pick (lane_sample_pick),
    .weight_pick (lane_weight_pick),
    .samples     (lane_samples),
    .weights     (lane_weights),
    .sum         (lane_sums),
    .carry       (lane_carries)
  );

  // adder tree, round and clamp, preview queue

  logic [479:0] extremes;
  logic         allocate;
  logic [23:0]  result;
  logic         tree_busy;
  logic         preview_busy;

  for (genvar c = 0; c < 3; c++) begin : g_extremes
    for (genvar j = 0; j < 5; j++) begin : g_column
      assign extremes[c*160 + j*16 +: 16] = window[c][j*112 + 80 +: 16];
      assign extremes[c*160 + 80 + j*16 +: 16] = window[c][j*112 + 96 +: 16];
    end
  end

  lfr_upsample_tree #(
    .LANES (ACTIVE)
  ) u_tree (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (side_issue),
    .chan         (side_chan),
    .extreme_pick (side_pick),
    .phase        (side_phase),
    .closes       (side_closes),
    .flags        (side_flags),
    .segment      (side_segment),
    .partial      (side_partial),
    .extremes     (extremes),
    .weights      (cfg_upw),
    .sums         (lane_sums[ACTIVE*28-1:0]),
    .carries      (lane_carries[ACTIVE*28-1:0]),
    .allocate     (allocate),
    .result       (result),
    .busy         (tree_busy)
  );

  lfr_upsample_preview #(
    .DEPTH (PV_DEPTH)
  ) u_preview (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .allocate      (allocate),
    .write_data    (result),
    .pv_out_ready  (pv_out_ready),
    .pv_out_valid  (pv_out_valid),
    .pv_out_data   (pv_out_data),
    .pv_out_chan   (pv_out_chan),
    .pv_out_phase  (pv_out_phase),
    .pv_out_flags  (pv_out_flags),
    .pv_out_fire   (pv_out_fire),
    .pv_frame_done (pv_frame_done),
    .read_count    (read_count),
    .busy          (preview_busy)
  );

  // zone busy
  // The SRAM read capture, the column order registers and the queue and seam
  // writes follow stage, the window use, issue, pick and side registers
  // follow run or start_q, and skipped and lfq_push follow the feed load.
  // The column queues write the cycle after stage 4, when the push has set
  // every feed's available, so feed_active covers that edge.
  logic [10:0] busy_terms;

  assign busy_terms = {
    preview_busy,
    tree_busy,
    start_q || launch_q || run,
    feed_active[2],
    feed_active[1],
    feed_active[0],
    ram_ce || ram_we,
    stage != '0,
    lfq_credit,
    st_valid,
    scan_en
  };

  assign busy = busy_terms != '0;

  // checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (due_y) begin
        assert (feed_ready[1] && feed_completing[1]) else $error("Y window has no completing column at its slot cycle");
      end
      if (due_b) begin
        assert (feed_ready[2] && feed_completing[2]) else $error("B window has no completing column at its slot cycle");
      end
      if (stage[4]) begin
        assert (!available[2][7]) else $error("column queue overflow");
      end
      // The tree compares the window extremes in the cycle after a channel's
      // first phase-0 issue and selects from them in the next, so the window
      // must not load from that issue to two cycles after it.
      for (int c = 0; c < 3; c++) begin
        if (run && !ahead && count >= COUNT_BITS'(c * SPAN) && count <= COUNT_BITS'(c * SPAN + 2)) begin
          assert (!feed_load[c]) else $error("window %0d loads within 2 cycles of its phase-0 issue", c);
        end
      end
      // early products need the four older columns in their window
      if (next_partial[5]) begin
        assert (feed_completing[next_partial[3:2]]) else $error("early products of window %0d before it holds its older columns", next_partial[3:2]);
      end
      if (next_partial[10]) begin
        assert (feed_completing[next_partial[9:8]]) else $error("early products of window %0d before it holds its older columns", next_partial[9:8]);
      end
      if (st_valid) begin
        assert ((mirror_next & 15'o04444) == '0) else $error("mirror slot above 3 for window rows 0 to 3");
        // The write back in stage 4 takes the read capture and entry_data as
        // they are, so an entry must not come while the last is in stages 1 to 3.
        assert (stage[3:1] == '0) else $error("stream entry less than 4 cycles after the one before");
      end
    end
  end

  // Latency bound: a sample is checked when pv_out_ready has been high from
  // the slot decision (2 cycles before the X window is complete) to its
  // transfer. Completion times travel in a shadow queue in issue order.
  logic [7:0] check_now;
  logic [7:0] check_ready_run;
  logic [9:0] check_queue [32];
  logic [4:0] check_write;
  logic [4:0] check_read;
  logic [9:0] check_head;
  logic [7:0] check_age;
  logic [7:0] check_offset;

  assign check_head = check_queue[check_read];
  assign check_age = check_now - check_head[7:0];
  assign check_offset = 8'(2 + SPAN * int'(check_head[9:8]));

  always_ff @(posedge clk) begin
    if (rst) begin
      check_now <= '0;
      check_ready_run <= '0;
      check_write <= '0;
      check_read <= '0;
    end else begin
      check_now <= check_now + 8'd1;
      if (!pv_out_ready) begin
        check_ready_run <= '0;
      end else if (check_ready_run != 8'hff) begin
        check_ready_run <= check_ready_run + 8'd1;
      end
      if (side_issue && side_closes) begin
        check_queue[check_write] <= {side_chan, 8'(check_now - 8'(side_phase))};
        check_write <= check_write + 5'd1;
      end
      if (pv_out_valid && pv_out_ready) begin
        check_read <= check_read + 5'd1;
        if (9'(check_ready_run) >= 9'(check_age) + 9'(check_offset)) begin
          assert (check_age <= 8'(LATENCY_LIMIT)) else $error("preview sample left %0d cycles after its window was complete", check_age);
        end
      end
    end
  end

endmodule
