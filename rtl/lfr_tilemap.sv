module lfr_tilemap (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        tf_head_valid,
  input  logic [31:0] tf_head_data,
  input  logic        group_done,
  input  logic [7:0]  group_last_row,
  input  logic        tile_load,
  input  logic [4:0]  tile_row,
  input  logic [4:0]  tile_col,
  output logic        tf_pop,
  output logic        map_open,
  output logic        map_done,
  output logic        map_complete,
  output logic [15:0] tile_factors,
  output logic        busy
);

  // map writes
  logic [8:0]  beat_q;
  logic [31:0] low_q;
  logic [31:0] high_q;
  logic        beat_gclk;
  logic        low_we;
  logic        high_we;

  // memory port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic        ram_gclk;

  // cache loads
  logic        loading_q;
  logic [2:0]  load_word_q;
  logic [4:0]  load_row_q;
  logic        read_q;
  logic [2:0]  read_word_q;
  logic        capture_q;
  logic [2:0]  capture_word_q;
  logic [7:0]  cache_we;
  logic [63:0] cache_q [8];
  logic [7:0]  cache_gclk;
  logic [4:0]  cache_row_q;
  // cache filled from the current map
  logic        cache_fresh_q;
  logic        cache_done;

  // reopening
  logic        done_pending_q;
  logic [4:0]  target_row_q;
  logic        reopen;

  // tile factor select follows a cache write one edge late
  logic        cache_written_q;

  assign tf_pop = tf_head_valid & ~map_complete & ~loading_q;
  assign low_we = tf_pop & ~beat_q[0];
  assign high_we = tf_pop & beat_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      map_complete <= 1'b0;
      map_open <= 1'b1;
      map_done <= 1'b0;
      loading_q <= 1'b0;
      load_word_q <= '0;
      read_q <= 1'b0;
      capture_q <= 1'b0;
      cache_we <= '0;
      cache_fresh_q <= 1'b0;
      done_pending_q <= 1'b0;
      cache_written_q <= 1'b0;
    end else begin
      map_done <= tf_pop & (&beat_q);
      if (tf_pop) begin
        beat_q <= beat_q + 9'd1;
      end
      if (reopen) begin
        map_complete <= 1'b0;
        map_open <= 1'b1;
      end else if (tf_pop & (&beat_q)) begin
        map_complete <= 1'b1;
        map_open <= 1'b0;
      end
      if (tile_load) begin
        loading_q <= 1'b1;
        load_word_q <= '0;
      end else if (loading_q) begin
        load_word_q <= load_word_q + 3'd1;
        if (&load_word_q) begin
          loading_q <= 1'b0;
        end
      end
      read_q <= loading_q;
      capture_q <= read_q;
      for (int a = 0; a < 8; a++) begin
        cache_we[a] <= capture_q & (capture_word_q == 3'(a));
      end
      cache_written_q <= |cache_we;
      if (tile_load | reopen) begin
        cache_fresh_q <= 1'b0;
      end else if (cache_done) begin
        cache_fresh_q <= 1'b1;
      end
      if (group_done) begin
        done_pending_q <= 1'b1;
      end else if (reopen) begin
        done_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      load_row_q <= tile_row;
    end
    if (loading_q) begin
      read_word_q <= load_word_q;
    end
    if (read_q) begin
      capture_word_q <= read_word_q;
    end
    if (group_done) begin
      target_row_q <= group_last_row[7:3];
    end
    if (tile_load) begin
      cache_row_q <= tile_row;
    end
  end

  assign cache_done = cache_we[7];

  // the map is rewritten only once its group has finished and the cache holds the group's last tile row
  assign reopen = done_pending_q & cache_fresh_q & ~loading_q & (cache_row_q == target_row_q) & map_complete;

  // two beats make a word
  lfr_clock_gate u_cg_beat (.clk(clk), .en(tf_head_valid), .scan_en(scan_en), .gclk(beat_gclk));

  always_ff @(posedge beat_gclk) begin
    if (low_we) begin
      low_q <= tf_head_data;
    end
    if (high_we) begin
      high_q <= tf_head_data;
    end
  end

  // port control: one word write per beat pair, eight reads per cache load
  lfr_clock_gate u_cg_ram (.clk(clk), .en(tf_head_valid | loading_q | ram_ce | rst), .scan_en(scan_en), .gclk(ram_gclk));

  always_ff @(posedge ram_gclk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (loading_q) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      ram_addr <= {load_row_q, load_word_q};
    end else if (high_we) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= beat_q[8:1];
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  lfr_sram_256x64 u_ram (.clk(clk), .scan_en(scan_en), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata({high_q, low_q}), .rdata(ram_rdata));

  // tile row cache
  for (genvar a = 0; a < 8; a++) begin : g_cache
    lfr_clock_gate u_cg (.clk(clk), .en(cache_we[a]), .scan_en(scan_en), .gclk(cache_gclk[a]));

    logic [63:0] word_q;

    always_ff @(posedge cache_gclk[a]) begin
      word_q <= ram_rdata;
    end

    assign cache_q[a] = word_q;
  end

  always_ff @(posedge clk) begin
    tile_factors <= cache_q[tile_col[4:2]][16*tile_col[1:0] +: 16];
  end

  // A new tile_col is covered by the smoothing stage, which stays busy for the cycle after it
  // loads one. The memory's read capture runs in the capture_q cycles.
  assign busy = tf_pop | map_done | reopen | group_done | tile_load | loading_q | read_q | capture_q
              | (|cache_we) | cache_written_q | ram_ce;

endmodule
