module lfr_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,
  output logic         acc_err,
  input  logic         frame_in_done,
  input  logic         lf_frame_done,
  input  logic         pv_frame_done,
  input  logic         map_complete,
  input  logic         lf_in_fire,
  input  logic         lf_out_fire,
  input  logic         pv_out_fire,
  output logic [47:0]  cfg_dq,
  output logic [47:0]  cfg_inv,
  output logic [31:0]  cfg_cfl,
  output logic [179:0] cfg_upw,
  output logic         cfg_skip,
  output logic         frame_open,
  output logic         cfg_event
);

  localparam logic [23:0] BLOCK_NAME = 24'h4C4652;
  localparam int CONFIG_REGS = 23;

  logic [7:0] revision;

  lfr_revision #(.VALUE(8'h03)) u_revision (
    .revision(revision)
  );

  // configuration index: DQ 0 to 2, INV 3 to 5, CFL 6 and 7, UPW 8 to 22
  function automatic logic [11:0] config_addr(input int index);
    if (index < 3)
      return 12'h010 + 12'(4 * index);
    else if (index < 6)
      return 12'h020 + 12'(4 * (index - 3));
    else if (index < 8)
      return 12'h030 + 12'(4 * (index - 6));
    else
      return 12'h040 + 12'(4 * (index - 8));
  endfunction

  function automatic int config_width(input int index);
    if (index < 8)
      return 16;
    else
      return 12;
  endfunction

  function automatic logic [15:0] config_reset(input int index);
    case (index)
      0, 1, 2: return 16'h4000;
      3, 4, 5: return 16'h0100;
      6: return 16'h0000;
      7: return 16'h4000;
      8: return 16'h0FDD;
      9: return 16'h0FB9;
      10: return 16'h0FAE;
      11: return 16'h0FC4;
      12: return 16'h0FF3;
      13: return 16'h0121;
      14: return 16'h0250;
      15: return 16'h0006;
      16: return 16'h0FDF;
      17: return 16'h0488;
      18: return 16'h004D;
      19: return 16'h0FD7;
      20: return 16'h0FC0;
      21: return 16'h0FE8;
      default: return 16'h0FFC;
    endcase
  endfunction

  logic [15:0] shadow [CONFIG_REGS];
  logic [15:0] active [CONFIG_REGS];

  logic [CONFIG_REGS-1:0] config_hit;
  logic [CONFIG_REGS-1:0] config_strobe;
  logic        ctrl_hit;
  logic        smooth_hit;
  logic        mapped;
  logic        read_only;
  logic        start_request;
  logic        clear_request;
  logic        refused;
  logic [31:0] read_data;
  logic [31:0] status;
  logic [31:0] count [3];
  logic [2:0]  fire;

  logic        strobe_stage;
  logic        start_strobe;
  logic        smooth_strobe;
  logic [15:0] write_data;
  logic        skip_shadow;
  logic        refused_flag;

  logic        pending;
  logic        pending_next;
  logic        go;
  logic        lf_busy;
  logic        lf_busy_next;
  logic        pv_busy;
  logic        pv_busy_next;
  logic        frame_open_next;
  logic        idle;

  logic        data_gclk;
  logic        strobe_gclk;
  logic        active_gclk;

  // decode
  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    ctrl_hit = 1'b0;
    smooth_hit = 1'b0;
    config_hit = '0;
    read_data = '0;
    case (acc_addr)
      12'h000: begin
        mapped = 1'b1;
        ctrl_hit = 1'b1;
      end
      12'h004: begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_data = status;
      end
      12'h008: begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_data = {BLOCK_NAME, revision};
      end
      12'h038: begin
        mapped = 1'b1;
        smooth_hit = 1'b1;
        read_data = {31'h00000000, skip_shadow};
      end
      12'h080: begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_data = count[0];
      end
      12'h084: begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_data = count[1];
      end
      12'h088: begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_data = count[2];
      end
      default: begin
        for (int index = 0; index < CONFIG_REGS; index++) begin
          if (acc_addr == config_addr(index)) begin
            mapped = 1'b1;
            config_hit[index] = 1'b1;
            read_data = {16'h0000, shadow[index]};
          end
        end
      end
    endcase
  end

  assign start_request = acc_write && ctrl_hit && acc_wdata[0];
  assign clear_request = acc_write && ctrl_hit && acc_wdata[1];
  assign refused = !mapped || (acc_write && read_only) || (pending && ((acc_write && (|config_hit || smooth_hit)) || start_request));

  // read data and write data, taken with the access
  lfr_clock_gate u_data_gate (
    .clk(clk),
    .en(acc_valid),
    .scan_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    acc_rdata <= read_data;
    acc_err <= refused;
    write_data <= acc_wdata[15:0];
  end

  // write strobes
  lfr_clock_gate u_strobe_gate (
    .clk(clk),
    .en(acc_valid || strobe_stage || rst),
    .scan_en(scan_en),
    .gclk(strobe_gclk)
  );

  always_ff @(posedge strobe_gclk) begin
    if (rst) begin
      strobe_stage <= 1'b0;
      start_strobe <= 1'b0;
      config_strobe <= '0;
      smooth_strobe <= 1'b0;
    end else begin
      strobe_stage <= acc_valid;
      start_strobe <= acc_valid && !refused && start_request;
      config_strobe <= (acc_valid && !refused && acc_write) ? config_hit : '0;
      smooth_strobe <= acc_valid && !refused && acc_write && smooth_hit;
    end
  end

  // the skip bit shares the strobe and active gates, since it is a single flop in each set
  always_ff @(posedge strobe_gclk) begin
    if (rst)
      skip_shadow <= 1'b0;
    else if (smooth_strobe)
      skip_shadow <= write_data[0];
  end

  // Sticky refusal flag on the strobe gate, which runs on every access and in reset. A
  // refused access wins over CLEAR in the same write, so a lost write can only leave it set.
  always_ff @(posedge strobe_gclk) begin
    if (rst)
      refused_flag <= 1'b1;
    else if (acc_valid && refused)
      refused_flag <= 1'b1;
    else if (acc_valid && clear_request)
      refused_flag <= 1'b0;
  end

  // shadow and active sets
  lfr_clock_gate u_active_gate (
    .clk(clk),
    .en(go || rst),
    .scan_en(scan_en),
    .gclk(active_gclk)
  );

  for (genvar index = 0; index < CONFIG_REGS; index++) begin : g_config
    localparam int WIDTH = config_width(index);
    localparam logic [15:0] RESET_VALUE = config_reset(index);

    logic             shadow_gclk;
    logic [WIDTH-1:0] shadow_q;
    logic [WIDTH-1:0] active_q;

    lfr_clock_gate u_shadow_gate (
      .clk(clk),
      .en(config_strobe[index] || rst),
      .scan_en(scan_en),
      .gclk(shadow_gclk)
    );

    always_ff @(posedge shadow_gclk) begin
      if (rst)
        shadow_q <= RESET_VALUE[WIDTH-1:0];
      else
        shadow_q <= write_data[WIDTH-1:0];
    end

    always_ff @(posedge active_gclk) begin
      if (rst)
        active_q <= RESET_VALUE[WIDTH-1:0];
      else
        active_q <= shadow_q;
    end

    assign shadow[index] = 16'(shadow_q);
    assign active[index] = 16'(active_q);
  end

  always_ff @(posedge active_gclk) begin
    if (rst)
      cfg_skip <= 1'b0;
    else
      cfg_skip <= skip_shadow;
  end

  assign cfg_dq = {active[2], active[1], active[0]};
  assign cfg_inv = {active[5], active[4], active[3]};
  assign cfg_cfl = {active[7], active[6]};

  for (genvar weight = 0; weight < 15; weight++) begin : g_upw
    assign cfg_upw[12*weight +: 12] = active[8 + weight][11:0];
  end

  // pixel and sample counters
  assign fire = {pv_out_fire, lf_out_fire, lf_in_fire};

  for (genvar index = 0; index < 3; index++) begin : g_count
    logic        count_gclk;
    logic [31:0] count_q;
    logic [31:0] count_next;

    // Increment through a kept prefix of ANDs, because mapping folds a plain increment into
    // a ripple chain that misses the period.
    for (genvar level = 0; level <= 5; level++) begin : g_level
      (* keep *) logic [31:0] ones;

      if (level == 0) begin : g_first
        assign ones = count_q;
      end else begin : g_merge
        assign ones = g_level[level-1].ones & ~(~g_level[level-1].ones << (1 << (level - 1)));
      end
    end

    assign count_next = count_q ^ {g_level[5].ones[30:0], 1'b1};

    lfr_clock_gate u_count_gate (
      .clk(clk),
      .en(fire[index] || rst),
      .scan_en(scan_en),
      .gclk(count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (rst)
        count_q <= '0;
      else
        count_q <= count_next;
    end

    assign count[index] = count_q;
  end

  // frame tracking and start
  always_comb begin
    pending_next = pending;
    if (go)
      pending_next = 1'b0;
    if (start_strobe)
      pending_next = 1'b1;
  end

  always_comb begin
    frame_open_next = frame_open;
    if (frame_in_done)
      frame_open_next = 1'b0;
    if (go)
      frame_open_next = 1'b1;
  end

  assign lf_busy_next = (lf_busy || frame_in_done) && !lf_frame_done;
  assign pv_busy_next = (pv_busy || frame_in_done) && !pv_frame_done;
  assign idle = !frame_open && !lf_busy && !pv_busy;

  // go is decided from next-state values, so a START that becomes pending in the
  // cycle the last frame drains takes effect one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      go <= 1'b0;
      frame_open <= 1'b0;
      lf_busy <= 1'b0;
      pv_busy <= 1'b0;
    end else begin
      pending <= pending_next;
      go <= pending_next && !frame_open_next && !lf_busy_next && !pv_busy_next;
      frame_open <= frame_open_next;
      lf_busy <= lf_busy_next;
      pv_busy <= pv_busy_next;
    end
  end

  assign status = {27'h0000000, refused_flag, map_complete, frame_open, pending, idle};

  // the configuration outputs change at the next edge
  assign cfg_event = go || frame_in_done;

endmodule
