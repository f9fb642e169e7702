module lfr_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        zone_open,
  input  logic        lf_in_valid,
  input  logic [47:0] lf_in_data,
  input  logic [7:0]  lf_in_flags,
  input  logic        tf_in_valid,
  input  logic [31:0] tf_in_data,
  input  logic        frame_open,
  input  logic        lf_pop,
  input  logic        tf_pop,
  input  logic        map_done,
  input  logic        map_open,
  output logic        lf_in_ready,
  output logic        tf_in_ready,
  output logic        lf_head_valid,
  output logic [47:0] lf_head_data,
  output logic [7:0]  lf_head_flags,
  output logic        tf_head_valid,
  output logic [31:0] tf_head_data,
  output logic        frame_in_done,
  output logic        group_done,
  output logic [7:0]  group_last_row,
  output logic        lf_in_fire,
  output logic        busy,
  output logic        busy_state,
  output logic        wake
);

  localparam int ROW_LAST = 1;
  localparam int STRIP_LAST = 3;
  localparam int FRAME_LAST = 4;

  // lf skid buffer
  logic [1:0]  lf_load_q;
  logic [1:0]  lf_full_q;
  logic        lf_ready_q;
  logic        lf_wr_q;
  logic        lf_rd_q;
  logic [47:0] lf_data_q [2];
  logic [7:0]  lf_flags_q [2];
  logic [1:0]  lf_gclk;

  logic        lf_push;
  logic [7:0]  lf_last_flags;
  logic [1:0]  lf_full_next;
  logic        lf_wr_next;
  logic        lf_rd_next;

  // tile map skid buffer
  logic [1:0]  tf_load_q;
  logic [1:0]  tf_full_q;
  logic        tf_ready_q;
  logic        tf_wr_q;
  logic        tf_rd_q;
  logic [31:0] tf_data_q [2];
  logic [1:0]  tf_gclk;

  logic        tf_push;
  logic [1:0]  tf_full_next;
  logic        tf_wr_next;
  logic        tf_rd_next;

  // order gating
  logic        frame_open_q;
  logic        frame_closed_q;
  logic        group_open_q;
  logic [7:0]  row_q;
  logic [8:0]  beat_q;
  logic        map_closed_q;
  (* keep *) logic [8:0] beat_next;
  (* keep *) logic       beat_last;

  logic        group_end;
  logic        frame_end;
  logic        frame_closed_next;
  logic        group_open_next;
  logic        map_closed_next;

  // busy
  logic        lf_ready_held;
  logic [1:0]  lf_load_held;
  logic        tf_ready_held;
  logic [1:0]  tf_load_held;

  // the ports are shut while the zone clock may be stopped and in core reset
  assign lf_in_ready = lf_ready_q & zone_open & !rst_port;
  assign tf_in_ready = tf_ready_q & zone_open & !rst_port;

  assign lf_push = lf_in_valid & lf_in_ready;
  assign tf_push = tf_in_valid & tf_in_ready;

  // lf entry state
  assign lf_wr_next = lf_wr_q ^ lf_push;
  assign lf_rd_next = lf_rd_q ^ lf_pop;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lf_full_next[i] = (lf_full_q[i] & ~(lf_pop & (lf_rd_q == 1'(i)))) | (lf_push & (lf_wr_q == 1'(i)));
    end
  end

  // Group and frame boundaries are taken from the flags of the beat accepted in the cycle
  // before, as stored in its entry, because the flag pins go to flops only. The port is shut
  // for the cycle after every beat, so no beat is taken before a boundary is known.
  assign lf_last_flags = lf_flags_q[~lf_wr_q];
  assign group_end = lf_in_fire & lf_last_flags[ROW_LAST] & (lf_last_flags[STRIP_LAST] | (row_q == 8'd255));
  assign frame_end = lf_in_fire & lf_last_flags[ROW_LAST] & lf_last_flags[FRAME_LAST];

  // a finished frame waits for frame_open to fall and rise again
  assign frame_closed_next = frame_end | (frame_closed_q & frame_open_q);

  // a group opens on the map's completion pulse, because map_complete stays high for the
  // old map until the next one starts
  assign group_open_next = map_done | (group_open_q & ~group_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      lf_full_q <= '0;
      lf_wr_q <= 1'b0;
      lf_rd_q <= 1'b0;
      lf_load_q <= '0;
      lf_ready_q <= 1'b0;
      frame_open_q <= 1'b0;
      frame_closed_q <= 1'b1;
      group_open_q <= 1'b0;
      row_q <= '0;
      frame_in_done <= 1'b0;
      group_done <= 1'b0;
      lf_in_fire <= 1'b0;
    end else begin
      lf_full_q <= lf_full_next;
      lf_wr_q <= lf_wr_next;
      lf_rd_q <= lf_rd_next;
      lf_ready_q <= ~lf_push & ~(&lf_full_next) & group_open_next & frame_open_q & ~frame_closed_next;
      lf_load_q[0] <= ~(&lf_full_next) & ~lf_wr_next;
      lf_load_q[1] <= ~(&lf_full_next) & lf_wr_next;
      frame_open_q <= frame_open;
      frame_closed_q <= frame_closed_next;
      group_open_q <= group_open_next;
      frame_in_done <= frame_end;
      group_done <= group_end;
      lf_in_fire <= lf_push;
      if (lf_in_fire & lf_last_flags[ROW_LAST]) begin
        row_q <= lf_last_flags[STRIP_LAST] ? 8'd0 : row_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      group_last_row <= row_q;
    end
  end

  // the port writes straight into the entry that the write pointer will name, while the zone is open
  for (genvar i = 0; i < 2; i++) begin : g_lf_entry
    lfr_clock_gate u_cg (.clk(clk), .en(lf_load_q[i] & zone_open), .scan_en(scan_en), .gclk(lf_gclk[i]));

    logic [47:0] data_q;
    logic [7:0]  flags_q;

    always_ff @(posedge lf_gclk[i]) begin
      data_q <= lf_in_data;
      flags_q <= lf_in_flags;
    end

    assign lf_data_q[i] = data_q;
    assign lf_flags_q[i] = flags_q;
  end

  assign lf_head_valid = |lf_full_q;
  assign lf_head_data = lf_data_q[lf_rd_q];
  assign lf_head_flags = lf_flags_q[lf_rd_q];

  // tf entry state
  assign tf_wr_next = tf_wr_q ^ tf_push;
  assign tf_rd_next = tf_rd_q ^ tf_pop;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      tf_full_next[i] = (tf_full_q[i] & ~(tf_pop & (tf_rd_q == 1'(i)))) | (tf_push & (tf_wr_q == 1'(i)));
    end
  end

  // A map is exactly 512 beats, then the port stays shut until the tile map reopens. The
  // count's next value and last beat are kept apart from tf_push, which mapping would
  // otherwise feed in as the carry of the increment.
  assign beat_next = beat_q + 9'd1;
  assign beat_last = &beat_q;
  assign map_closed_next = (tf_push & beat_last) | (map_closed_q & map_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      tf_full_q <= '0;
      tf_wr_q <= 1'b0;
      tf_rd_q <= 1'b0;
      tf_load_q <= '0;
      tf_ready_q <= 1'b0;
      beat_q <= '0;
      map_closed_q <= 1'b0;
    end else begin
      tf_full_q <= tf_full_next;
      tf_wr_q <= tf_wr_next;
      tf_rd_q <= tf_rd_next;
      tf_ready_q <= ~(&tf_full_next) & map_open & ~map_closed_next;
      tf_load_q[0] <= ~(&tf_full_next) & ~tf_wr_next;
      tf_load_q[1] <= ~(&tf_full_next) & tf_wr_next;
      map_closed_q <= map_closed_next;
      if (tf_push) begin
        beat_q <= beat_next;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_tf_entry
    lfr_clock_gate u_cg (.clk(clk), .en(tf_load_q[i] & zone_open), .scan_en(scan_en), .gclk(tf_gclk[i]));

    logic [31:0] data_q;

    always_ff @(posedge tf_gclk[i]) begin
      data_q <= tf_in_data;
    end

    assign tf_data_q[i] = data_q;
  end

  assign tf_head_valid = |tf_full_q;
  assign tf_head_data = tf_data_q[tf_rd_q];

  // The ready and load flags follow the state one edge late, so each is compared with the value
  // that the present state gives. A free entry follows the port data on every edge and is left
  // out, because it is read only after the push that fills it.
  assign lf_ready_held = ~lf_in_fire & ~(&lf_full_q) & group_open_q & frame_open_q & ~frame_closed_q;
  assign lf_load_held = {~(&lf_full_q) & lf_wr_q, ~(&lf_full_q) & ~lf_wr_q};
  assign tf_ready_held = ~(&tf_full_q) & map_open & ~map_closed_q;
  assign tf_load_held = {~(&tf_full_q) & tf_wr_q, ~(&tf_full_q) & ~tf_wr_q};

  assign busy_state = lf_pop | map_done | frame_in_done | group_done | lf_in_fire
              | (frame_open ^ frame_open_q) | (frame_closed_q & ~frame_open_q)
              | (lf_ready_q ^ lf_ready_held) | (lf_load_q != lf_load_held)
              | tf_pop | (map_closed_q & ~map_open)
              | (tf_ready_q ^ tf_ready_held) | (tf_load_q != tf_load_held);

  assign busy = busy_state | lf_push | tf_push;

  // A valid input that the present state would take. An input that it would refuse needs no
  // clock: the ready state changes only through busy cycles.
  assign wake = (lf_in_valid & lf_ready_q) | (tf_in_valid & tf_ready_q);

endmodule
