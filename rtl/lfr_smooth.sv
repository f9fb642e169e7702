module lfr_smooth (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic        cmd_go,
  input  logic        cmd_input,
  input  logic        cmd_instrip,
  input  logic        cmd_odd,
  input  logic [6:0]  cmd_addr,
  input  logic        cmd_read,
  input  logic        cmd_write,
  input  logic        cmd_seam_left,
  input  logic        cmd_seam_right,
  input  logic [1:0]  cmd_seam_index,
  input  logic        cmd_send,
  input  logic        cmd_edge,
  input  logic [4:0]  cmd_tile_col,
  input  logic [8:0]  cmd_flags,
  input  logic [3:0]  cmd_lf_flags,
  input  logic [47:0] sample,
  input  logic [47:0] cfg_inv,
  input  logic        cfg_skip,
  input  logic [15:0] tile_factors,
  output logic [4:0]  tile_col,
  output logic        st_valid,
  output logic        st_valid_next,
  output logic [47:0] st_data,
  output logic [15:0] st_tile,
  output logic [8:0]  st_flags,
  output logic [3:0]  st_lf_flags,
  output logic        busy
);

  localparam int LF = 0;
  localparam int FLUSH = 5;

  // slot timing, counted from the sequencer's slot start
  logic        go2_q;
  logic        go3_q;
  logic        go4_q;
  logic        go5_q;
  logic        go6_q;
  logic        sum_q;
  logic        product_q;
  logic        average_q;
  logic        difference_q;
  logic        gap_q;
  logic        factor_q;
  logic        min_q;
  logic        blend_q;
  logic        out_q;

  // slot copy of the command
  logic        slot_input;
  logic        slot_instrip;
  logic        slot_odd;
  logic        slot_write;
  logic        slot_seam_left;
  logic        slot_seam_right;
  logic [1:0]  slot_seam_index;
  logic        slot_send;
  logic        slot_edge;
  logic [8:0]  slot_flags;
  logic [3:0]  slot_lf_flags;
  logic        slot_gclk;

  // row memories
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata [3];
  logic [63:0] ram_rdata [3];
  logic        ram_gclk;
  logic [15:0] even_q [3];
  logic        even_we;
  logic        even_gclk;

  // seam registers, rows t-2 and t-1 of three raw columns per side
  logic [5:0]  seam_we;
  logic [47:0] seam_top [6];
  logic [47:0] seam_mid [6];
  logic [5:0]  seam_gclk;

  // window per channel, sample of column i and row j in bits 16 (3i+j) + 15 : 16 (3i+j)
  logic [143:0] window [3];
  logic [15:0] column_top [3];
  logic [15:0] column_mid [3];
  logic [2:0]  seam_sel;
  logic        window_gclk;

  // side band, carried in three hops because a slot holds every register for four cycles
  logic [8:0]  band1_flags;
  logic [3:0]  band1_lf_flags;
  logic        band1_edge;
  logic [15:0] band1_tile;
  logic [8:0]  band2_flags;
  logic [3:0]  band2_lf_flags;
  logic        band2_edge;
  logic [15:0] band2_tile;
  logic [8:0]  band3_flags;
  logic [3:0]  band3_lf_flags;
  logic        band3_edge;
  logic [15:0] band3_tile;
  logic        band1_gclk;
  logic        band2_gclk;
  logic        band3_gclk;

  // datapath between channels
  logic [15:0] centre [3];
  logic [16:0] difference [3];
  logic [12:0] factor [3];
  logic [12:0] blend_factor;
  logic [12:0] factor_min;
  logic        blend_gclk;
  logic        out_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      go2_q <= 1'b0;
      go3_q <= 1'b0;
      go4_q <= 1'b0;
      go5_q <= 1'b0;
      go6_q <= 1'b0;
      sum_q <= 1'b0;
      product_q <= 1'b0;
      average_q <= 1'b0;
      difference_q <= 1'b0;
      gap_q <= 1'b0;
      factor_q <= 1'b0;
      min_q <= 1'b0;
      blend_q <= 1'b0;
      out_q <= 1'b0;
      st_valid <= 1'b0;
      seam_we <= '0;
      even_we <= 1'b0;
    end else begin
      go2_q <= cmd_go;
      go3_q <= go2_q;
      go4_q <= go3_q;
      go5_q <= go4_q;
      go6_q <= go5_q;
      sum_q <= go6_q & slot_send;
      product_q <= sum_q;
      average_q <= product_q;
      difference_q <= average_q;
      gap_q <= difference_q;
      factor_q <= gap_q;
      min_q <= factor_q;
      blend_q <= min_q;
      out_q <= blend_q;
      st_valid <= out_q;
      for (int i = 0; i < 3; i++) begin
        seam_we[i] <= go5_q & slot_input & slot_seam_left & (slot_seam_index == 2'(i));
        seam_we[3+i] <= go5_q & slot_input & slot_seam_right & (slot_seam_index == 2'(i));
      end
      even_we <= go5_q & slot_instrip & ~slot_odd;
    end
  end

  // command copy, held for the slot
  lfr_clock_gate u_cg_slot (.clk(clk), .en(go3_q), .scan_en(scan_en), .gclk(slot_gclk));

  always_ff @(posedge slot_gclk) begin
    slot_input <= cmd_input;
    slot_instrip <= cmd_instrip;
    slot_odd <= cmd_odd;
    slot_write <= cmd_write;
    slot_seam_left <= cmd_seam_left;
    slot_seam_right <= cmd_seam_right;
    slot_seam_index <= cmd_seam_index;
    slot_send <= cmd_send;
    slot_edge <= cmd_edge;
    slot_flags <= cmd_flags;
    slot_lf_flags <= cmd_lf_flags;
    tile_col <= cmd_tile_col;
  end

  // memory access: read in slot cycle 0, write in slot cycle 2
  lfr_clock_gate u_cg_ram (.clk(clk), .en(go3_q | go4_q | go5_q | go6_q | rst), .scan_en(scan_en), .gclk(ram_gclk));

  always_ff @(posedge ram_gclk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (go3_q) begin
      ram_ce <= cmd_read;
      ram_we <= 1'b0;
      ram_addr <= cmd_addr;
    end else if (go5_q) begin
      ram_ce <= slot_write;
      ram_we <= 1'b1;
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  // write back rows t-1 and t of the column pair
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      ram_wdata[c][63:48] = sample[16*c +: 16];
      ram_wdata[c][47:32] = slot_odd ? even_q[c] : sample[16*c +: 16];
      ram_wdata[c][31:0] = ram_rdata[c][63:32];
    end
  end

  lfr_sram_128x64 u_ram_x (.clk(clk), .scan_en(scan_en), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata[0]), .rdata(ram_rdata[0]));
  lfr_sram_128x64 u_ram_y (.clk(clk), .scan_en(scan_en), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata[1]), .rdata(ram_rdata[1]));
  lfr_sram_128x64 u_ram_b (.clk(clk), .scan_en(scan_en), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata[2]), .rdata(ram_rdata[2]));

  lfr_clock_gate u_cg_even (.clk(clk), .en(even_we), .scan_en(scan_en), .gclk(even_gclk));

  always_ff @(posedge even_gclk) begin
    for (int c = 0; c < 3; c++) begin
      even_q[c] <= sample[16*c +: 16];
    end
  end

  // seams
  for (genvar s = 0; s < 6; s++) begin : g_seam
    lfr_clock_gate u_cg (.clk(clk), .en(seam_we[s]), .scan_en(scan_en), .gclk(seam_gclk[s]));

    logic [47:0] top_q;
    logic [47:0] mid_q;

    always_ff @(posedge seam_gclk[s]) begin
      top_q <= mid_q;
      mid_q <= sample;
    end

    assign seam_top[s] = top_q;
    assign seam_mid[s] = mid_q;
  end

  // new window column: rows t-2 and t-1 from memory or seam, row t from the input
  assign seam_sel = slot_seam_right ? 3'(slot_seam_index) + 3'd3 : 3'(slot_seam_index);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (slot_seam_left | slot_seam_right) begin
        column_top[c] = seam_top[seam_sel][16*c +: 16];
        column_mid[c] = seam_mid[seam_sel][16*c +: 16];
      end else if (slot_odd) begin
        column_top[c] = ram_rdata[c][31:16];
        column_mid[c] = ram_rdata[c][63:48];
      end else begin
        column_top[c] = ram_rdata[c][15:0];
        column_mid[c] = ram_rdata[c][47:32];
      end
    end
  end

  lfr_clock_gate u_cg_window (.clk(clk), .en(go6_q), .scan_en(scan_en), .gclk(window_gclk));

  always_ff @(posedge window_gclk) begin
    for (int c = 0; c < 3; c++) begin
      window[c][95:0] <= window[c][143:48];
      window[c][143:96] <= {sample[16*c +: 16], column_mid[c], column_top[c]};
    end
  end

  // side band
  lfr_clock_gate u_cg_band1 (.clk(clk), .en(go5_q), .scan_en(scan_en), .gclk(band1_gclk));

  always_ff @(posedge band1_gclk) begin
    band1_flags <= slot_flags;
    band1_lf_flags <= slot_lf_flags;
    band1_edge <= slot_edge;
    band1_tile <= tile_factors;
  end

  lfr_clock_gate u_cg_band2 (.clk(clk), .en(average_q), .scan_en(scan_en), .gclk(band2_gclk));

  always_ff @(posedge band2_gclk) begin
    band2_flags <= band1_flags;
    band2_lf_flags <= band1_lf_flags;
    band2_edge <= band1_edge;
    band2_tile <= band1_tile;
  end

  lfr_clock_gate u_cg_band3 (.clk(clk), .en(min_q), .scan_en(scan_en), .gclk(band3_gclk));

  always_ff @(posedge band3_gclk) begin
    band3_flags <= band2_flags;
    band3_lf_flags <= band2_lf_flags;
    // a frame that skips smoothing passes every sample, as at the image edge
    band3_edge <= band2_edge | cfg_skip;
    band3_tile <= band2_tile;
  end

  // channel datapaths up to the blend factor
  for (genvar c = 0; c < 3; c++) begin : g_gap
    lfr_smooth_gap u_gap (
      .clk(clk),
      .scan_en(scan_en),
      .sum_en(sum_q),
      .product_en(product_q),
      .average_en(average_q),
      .difference_en(difference_q),
      .gap_en(gap_q),
      .factor_en(factor_q),
      .window(window[c]),
      .inv(cfg_inv[16*c +: 16]),
      .centre(centre[c]),
      .difference(difference[c]),
      .factor(factor[c])
    );
  end

  // largest gap over the channels
  always_comb begin
    factor_min = factor[0];
    if (factor[1] < factor_min) begin
      factor_min = factor[1];
    end
    if (factor[2] < factor_min) begin
      factor_min = factor[2];
    end
  end

  lfr_clock_gate u_cg_blend (.clk(clk), .en(min_q), .scan_en(scan_en), .gclk(blend_gclk));

  always_ff @(posedge blend_gclk) begin
    blend_factor <= factor_min;
  end

  // the blend reads centre and difference four cycles after the gap stages loaded them
  for (genvar c = 0; c < 3; c++) begin : g_blend
    lfr_smooth_blend u_blend (
      .clk(clk),
      .scan_en(scan_en),
      .product_en(blend_q),
      .out_en(out_q),
      .flush(band3_flags[FLUSH]),
      .edge_pass(band3_edge),
      .factor(blend_factor),
      .centre(centre[c]),
      .difference(difference[c]),
      .out(st_data[16*c +: 16])
    );
  end

  lfr_clock_gate u_cg_out (.clk(clk), .en(out_q), .scan_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge out_gclk) begin
    st_flags <= band3_flags;
    st_lf_flags <= band3_lf_flags;
    st_tile <= band3_flags[LF] ? band3_tile : 16'd0;
  end

  // the row memories' read capture runs in the go5 cycle of its slot
  assign busy = cmd_go | go2_q | go3_q | go4_q | go5_q | go6_q | ram_ce | even_we | (|seam_we)
              | sum_q | product_q | average_q | difference_q | gap_q | factor_q | min_q | blend_q
              | out_q | st_valid;

  // st_valid at the next edge, for the upsampler's zone
  assign st_valid_next = out_q;

endmodule
