`timescale 1ns/1ps

module lfr_tb;

  localparam int LF_IN_MAX  = 16384;
  localparam int TF_MAX     = 32768;
  localparam int LF_OUT_MAX = 16384;
  localparam int PV_MAX     = 12 * LF_OUT_MAX;
  localparam int FRAME_MAX  = 48;
  localparam int CFG_REGS   = 24;
  localparam int CFG_SMOOTH = 23;
  localparam int MAP_BEATS  = 512;
  localparam int STRIP      = 256;

  localparam int RESET_CYCLES  = 16;
  localparam int PRESET_CYCLES = 4;
  localparam int APB_TIMEOUT   = 64;
  localparam int STALL_LIMIT   = 20000;
  localparam int MAX_REPORTS   = 20;
  localparam int MAX_ERRORS    = 200;
  localparam int ROW_STEPS     = 40;
  localparam int SKIP_STEPS    = 16;
  localparam int SKIP_WINDOW   = 22;
  localparam int EDGE_STEPS    = 24;
  localparam int EDGE_WINDOW   = 24;

  // rst_n reaches the bridge through the pin and distribution registers, so
  // APB outcomes are judged only from this many reset edges on
  localparam int RESET_GRACE = 6;

  // The block registers rst_n at its pin, so the edge that first samples it
  // low may still carry a transfer. From the next edge on, no port accepts or
  // offers one.
  localparam int PORT_GRACE = 1;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_ID         = 12'h008;
  localparam logic [11:0] ADDR_SMOOTH     = 12'h038;
  localparam logic [11:0] ADDR_LF_IN_CNT  = 12'h080;
  localparam logic [11:0] ADDR_LF_OUT_CNT = 12'h084;
  localparam logic [11:0] ADDR_PV_OUT_CNT = 12'h088;
  localparam logic [31:0] ID_VALUE        = 32'h4C46_5203;
  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_CLEAR      = 32'h2;

  localparam logic [31:0] STATUS_IDLE     = 32'h1;
  localparam logic [31:0] STATUS_PENDING  = 32'h2;
  localparam logic [31:0] STATUS_OPEN     = 32'h4;
  localparam logic [31:0] STATUS_MAP      = 32'h8;
  localparam logic [31:0] STATUS_REFUSED  = 32'h10;
  localparam logic [31:0] STATUS_RESET    = STATUS_IDLE | STATUS_REFUSED;

  localparam int CH_LF_IN  = 0;
  localparam int CH_TF_IN  = 1;
  localparam int CH_LF_OUT = 2;
  localparam int CH_PV_OUT = 3;

  localparam int FLOW_FULL   = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_LONG   = 2;
  localparam int FLOW_SLOW   = 3;

  localparam int SEG_ON   = 0;
  localparam int SEG_OFF  = 1;
  localparam int SEG_COIN = 2;

  // ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        lf_in_valid = 1'b0;
  logic        lf_in_ready;
  logic [47:0] lf_in_data = '0;
  logic [7:0]  lf_in_flags = '0;
  logic        tf_in_valid = 1'b0;
  logic        tf_in_ready;
  logic [31:0] tf_in_data = '0;

  logic        lf_out_valid;
  logic        lf_out_ready = 1'b0;
  logic [47:0] lf_out_data;
  logic [15:0] lf_out_tile;
  logic [3:0]  lf_out_flags;
  logic        pv_out_valid;
  logic        pv_out_ready = 1'b0;
  logic [15:0] pv_out_data;
  logic [1:0]  pv_out_chan;
  logic [1:0]  pv_out_phase;
  logic [3:0]  pv_out_flags;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lfr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .lf_in_valid  (lf_in_valid),
    .lf_in_ready  (lf_in_ready),
    .lf_in_data   (lf_in_data),
    .lf_in_flags  (lf_in_flags),
    .tf_in_valid  (tf_in_valid),
    .tf_in_ready  (tf_in_ready),
    .tf_in_data   (tf_in_data),
    .lf_out_valid (lf_out_valid),
    .lf_out_ready (lf_out_ready),
    .lf_out_data  (lf_out_data),
    .lf_out_tile  (lf_out_tile),
    .lf_out_flags (lf_out_flags),
    .pv_out_valid (pv_out_valid),
    .pv_out_ready (pv_out_ready),
    .pv_out_data  (pv_out_data),
    .pv_out_chan  (pv_out_chan),
    .pv_out_phase (pv_out_phase),
    .pv_out_flags (pv_out_flags),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real   period_ns = 1.0;
  real   pclk_half_ns = 2.5;
  real   pclk_shift_ns = 0.0;
  real   watchdog_ns = 100000.0;

  // case store, one frame after the other
  logic [55:0] lf_in_mem [LF_IN_MAX];
  logic [31:0] tf_mem    [TF_MAX];
  logic [67:0] lf_exp    [LF_OUT_MAX];
  logic [23:0] pv_exp    [PV_MAX];
  int          lf_out_at [LF_OUT_MAX];
  int          pv_out_at [PV_MAX];

  int lf_in_total = 0;
  int tf_total = 0;
  int lf_out_total = 0;
  int pv_total = 0;

  string       frame_name        [FRAME_MAX];
  int          frame_w           [FRAME_MAX];
  int          frame_h           [FRAME_MAX];
  int          frame_lf_in_first [FRAME_MAX];
  int          frame_lf_in_count [FRAME_MAX];
  int          frame_tf_first    [FRAME_MAX];
  int          frame_tf_count    [FRAME_MAX];
  int          frame_lf_first    [FRAME_MAX];
  int          frame_lf_count    [FRAME_MAX];
  int          frame_pv_first    [FRAME_MAX];
  int          frame_pv_count    [FRAME_MAX];
  logic [15:0] frame_cfg         [FRAME_MAX][CFG_REGS];
  int          frame_count = 0;

  // stream positions
  int lf_in_next = 0;
  int tf_next = 0;
  int lf_out_next = 0;
  int pv_next = 0;

  // order bookkeeping since the last core reset
  int  frame_base = 0;
  int  in_frame = 0;
  int  frames_in_done = 0;
  int  start_issued = 0;
  int  tf_since_reset = 0;
  int  maps_done = 0;
  int  groups_started = 0;
  int  groups_done = 0;
  int  row_in_strip = 0;

  // stimulus controls
  bit  lf_in_enable = 1'b1;
  bit  tf_in_enable = 1'b1;
  int  lf_in_limit = LF_IN_MAX;
  int  lf_in_spacing = 0;
  int  lf_in_earliest = 0;
  int  tf_hold_map = -1;
  int  tf_hold_cycles = 0;
  int  tf_release_at = 0;
  int  block_outputs_at = -1;
  bit  outputs_blocked = 1'b0;
  int  lf_out_block_at = -1;
  int  lf_out_block_cycles = 0;
  int  lf_out_blocked_until = 0;
  int  lf_out_hold_at = -1;
  bit  lf_out_held = 1'b0;
  int  flow_mode  [4] = '{FLOW_FULL, FLOW_FULL, FLOW_FULL, FLOW_FULL};
  int  flow_left  [4] = '{0, 0, 0, 0};
  int  flow_kind  [4] = '{SEG_ON, SEG_ON, SEG_ON, SEG_ON};

  // engine state
  int  cycle = 0;
  int  reset_request = 0;
  int  reset_left = RESET_CYCLES - 1;
  int  reset_edges = 0;
  bit  reset_seen = 1'b0;
  real reset_fall_ns = 0.0;
  real reset_rise_ns = 0.0;
  bit  lf_in_fire = 1'b0;
  bit  tf_in_fire = 1'b0;
  bit  lf_hold = 1'b0;
  bit  pv_hold = 1'b0;
  logic [67:0] lf_hold_value = '0;
  logic [23:0] pv_hold_value = '0;
  bit  lf_orphan = 1'b0;
  bit  pv_orphan = 1'b0;
  int  last_progress = 0;
  real first_lf_in_ns = 0.0;
  real last_pv_ns = 0.0;
  real last_out_ns = 0.0;

  // apb state
  logic [31:0] shadow_model [CFG_REGS];
  real apb_setup_ns = 0.0;
  real apb_done_ns = 0.0;

  // STATUS.REFUSED as the accesses and resets so far leave it
  bit  refused_model = 1'b1;

  int  errors = 0;
  bit  finished = 1'b0;

  // register map

  function automatic logic [11:0] cfg_addr(int i);
    if (i == CFG_SMOOTH) return ADDR_SMOOTH;
    if (i < 3) return 12'h010 + 12'(4 * i);
    if (i < 6) return 12'h020 + 12'(4 * (i - 3));
    if (i < 8) return 12'h030 + 12'(4 * (i - 6));
    return 12'h040 + 12'(4 * (i - 8));
  endfunction

  function automatic logic [31:0] cfg_mask(int i);
    if (i == CFG_SMOOTH) return 32'h0000_0001;
    return (i < 8) ? 32'h0000_FFFF : 32'h0000_0FFF;
  endfunction

  localparam logic [179:0] UPW_RESET = {12'hFFC, 12'hFE8, 12'hFC0, 12'hFD7, 12'h04D, 12'h488, 12'hFDF, 12'h006,
                                          12'h250, 12'h121, 12'hFF3, 12'hFC4, 12'hFAE, 12'hFB9, 12'hFDD};

  function automatic logic [31:0] cfg_reset(int i);
    case (i)
      0, 1, 2: return 32'h4000;
      3, 4, 5: return 32'h0100;
      6:       return 32'h0000;
      7:       return 32'h4000;
      CFG_SMOOTH: return 32'h0;
      default: return {20'h0, UPW_RESET[12 * (i - 8) +: 12]};
    endcase
  endfunction

  function automatic string cfg_name(int i);
    string names [8] = '{"DQ_X", "DQ_Y", "DQ_B", "INV_X", "INV_Y", "INV_B", "CFL_X", "CFL_B"};
    if (i == CFG_SMOOTH) return "SMOOTH";
    if (i < 8) return names[i];
    return $sformatf("UPW%0d", i - 8);
  endfunction

  // reporting

  function automatic void report(string msg);
    if (finished) return;
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, msg);
    if (errors == MAX_REPORTS)
      $display("ERROR further errors are counted but not shown");
    if (errors >= MAX_ERRORS)
      end_run();
  endfunction

  function automatic void fatal(string msg);
    report(msg);
    end_run();
  endfunction

  // $finish lets the calling process run on to its next wait
  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // time of the rising edge that a cycle number stamps
  function automatic real edge_ns(int stamp);
    return real'(stamp) * period_ns + period_ns / 2.0;
  endfunction

  // clk cycles in a number of pclk cycles, rounded, at the run's clock periods
  function automatic int clk_cycles_of(int pclk_cycles);
    return $rtoi(real'(pclk_cycles) * 2.0 * pclk_half_ns / period_ns + 0.5);
  endfunction

  // whole pclk cycles in a number of clk cycles
  function automatic int pclk_cycles_in(int clk_cycles);
    return $rtoi(real'(clk_cycles) * period_ns / (2.0 * pclk_half_ns));
  endfunction

  // geometry

  function automatic int strips_of(int w);
    return (w + STRIP - 1) / STRIP;
  endfunction

  function automatic int strip_width(int w, int k);
    return (w - STRIP * k < STRIP) ? w - STRIP * k : STRIP;
  endfunction

  function automatic int strip_row_beats(int w, int k);
    int sw = strip_width(w, k);
    int left = (k == 0) ? 0 : 3;
    int beyond = w - STRIP * k - sw;
    return left + sw + ((beyond < 3) ? beyond : 3);
  endfunction

  function automatic int frame_of_lf(int idx);
    for (int f = frame_count - 1; f >= 0; f--)
      if (idx >= frame_lf_first[f]) return f;
    return -1;
  endfunction

  function automatic string lf_place(int idx);
    int f = frame_of_lf(idx);
    int local_idx, k, sw;
    if (f < 0 || idx >= frame_lf_first[f] + frame_lf_count[f]) return $sformatf("pixel %0d", idx);
    local_idx = idx - frame_lf_first[f];
    for (k = 0; k < strips_of(frame_w[f]) - 1; k++) begin
      sw = strip_width(frame_w[f], k);
      if (local_idx < sw * frame_h[f]) break;
      local_idx -= sw * frame_h[f];
    end
    sw = strip_width(frame_w[f], k);
    return $sformatf("%s pixel %0d (strip %0d, row %0d, column %0d)", frame_name[f],
                     idx - frame_lf_first[f], k, local_idx / sw, STRIP * k + local_idx % sw);
  endfunction

  // case files

  function automatic int count_entries(string path);
    int fd, n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    n = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() == 0) continue;
      if (line[0] == " " || line[0] == "\n" || line[0] == "\r" || line[0] == "\t") continue;
      n++;
    end
    $fclose(fd);
    return n;
  endfunction

  function automatic void expect_entries(string path, int n);
    int found = count_entries(path);
    if (found < 0) fatal($sformatf("cannot open %s", path));
    if (found != n) fatal($sformatf("%s holds %0d entries, meta.hex gives %0d", path, found, n));
  endfunction

  function automatic int load_case(string name);
    string dir = {case_dir, "/", name, "/"};
    logic [31:0] meta [6];
    logic [15:0] cfg [CFG_REGS];
    int f = frame_count;
    int w, h, beats, maps;

    expect_entries({dir, "meta.hex"}, 6);
    expect_entries({dir, "cfg.hex"}, CFG_REGS);
    if (finished) return 0;
    $readmemh({dir, "meta.hex"}, meta);
    $readmemh({dir, "cfg.hex"}, cfg);
    w = int'(meta[4]);
    h = int'(meta[5]);

    if (w < 1 || h < 1) fatal($sformatf("case %s: image %0d x %0d", name, w, h));
    beats = 0;
    for (int k = 0; k < strips_of(w); k++) beats += strip_row_beats(w, k) * h;
    maps = MAP_BEATS * strips_of(w) * ((h + STRIP - 1) / STRIP);
    if (int'(meta[0]) != beats || int'(meta[1]) != maps || int'(meta[2]) != w * h || int'(meta[3]) != 12 * w * h)
      fatal($sformatf("case %s: counts %0d %0d %0d %0d do not fit a %0d x %0d image", name,
                      meta[0], meta[1], meta[2], meta[3], w, h));
    if (f >= FRAME_MAX || lf_in_total + beats > LF_IN_MAX || tf_total + maps > TF_MAX ||
        lf_out_total + w * h > LF_OUT_MAX || pv_total + 12 * w * h > PV_MAX)
      fatal($sformatf("case %s does not fit the bench arrays", name));
    if (finished) return 0;

    expect_entries({dir, "lf_in.hex"}, beats);
    expect_entries({dir, "tf_in.hex"}, maps);
    expect_entries({dir, "lf_out.hex"}, w * h);
    expect_entries({dir, "pv_out.hex"}, 12 * w * h);
    if (finished) return 0;
    $readmemh({dir, "lf_in.hex"}, lf_in_mem, lf_in_total, lf_in_total + beats - 1);
    $readmemh({dir, "tf_in.hex"}, tf_mem, tf_total, tf_total + maps - 1);
    $readmemh({dir, "lf_out.hex"}, lf_exp, lf_out_total, lf_out_total + w * h - 1);
    $readmemh({dir, "pv_out.hex"}, pv_exp, pv_total, pv_total + 12 * w * h - 1);

    frame_name[f] = name;
    frame_w[f] = w;
    frame_h[f] = h;
    frame_lf_in_first[f] = lf_in_total;
    frame_lf_in_count[f] = beats;
    frame_tf_first[f] = tf_total;
    frame_tf_count[f] = maps;
    frame_lf_first[f] = lf_out_total;
    frame_lf_count[f] = w * h;
    frame_pv_first[f] = pv_total;
    frame_pv_count[f] = 12 * w * h;
    for (int i = 0; i < CFG_REGS; i++) frame_cfg[f][i] = cfg[i];

    lf_in_total += beats;
    tf_total += maps;
    lf_out_total += w * h;
    pv_total += 12 * w * h;
    frame_count++;
    return f;
  endfunction

  // flow patterns

  function automatic bit flow_step(int ch);
    int r;
    if (flow_mode[ch] == FLOW_FULL) return 1'b1;
    if (flow_left[ch] == 0) begin
      r = $urandom_range(99);
      if (flow_mode[ch] == FLOW_SLOW) begin
        flow_kind[ch] = (flow_kind[ch] == SEG_OFF) ? SEG_ON : SEG_OFF;
        flow_left[ch] = (flow_kind[ch] == SEG_OFF) ? $urandom_range(1500, 500) : $urandom_range(300, 100);
      end else if (flow_mode[ch] == FLOW_LONG && r < 12) begin
        flow_kind[ch] = SEG_OFF;
        flow_left[ch] = $urandom_range(1500, 200);
      end else if (r < 35) begin
        flow_kind[ch] = SEG_OFF;
        flow_left[ch] = $urandom_range(40, 1);
      end else if (r < 65) begin
        flow_kind[ch] = SEG_COIN;
        flow_left[ch] = $urandom_range(200, 20);
      end else begin
        flow_kind[ch] = SEG_ON;
        flow_left[ch] = $urandom_range(300, 20);
      end
    end
    flow_left[ch]--;
    case (flow_kind[ch])
      SEG_ON:  return 1'b1;
      SEG_OFF: return 1'b0;
      default: return 1'($urandom_range(1));
    endcase
  endfunction

  function automatic void set_flow(int ch, int mode);
    flow_mode[ch] = mode;
    flow_left[ch] = 0;
    flow_kind[ch] = SEG_ON;
  endfunction

  // stream engine
  //
  // every input is driven and every output sampled at the falling edge of
  // clk, so a transfer decided here happens at the next rising edge and is
  // stamped with that edge's number

  function automatic bit work_pending();
    return lf_in_next < lf_in_total || tf_next < tf_total || lf_out_next < lf_out_total || pv_next < pv_total;
  endfunction

  function automatic void abandon_streams();
    lf_in_next = lf_in_total;
    tf_next = tf_total;
    lf_out_next = lf_out_total;
    pv_next = pv_total;
    frame_base = frame_count;
    in_frame = frame_count;
    frames_in_done = 0;
    start_issued = 0;
    tf_since_reset = 0;
    maps_done = 0;
    groups_started = 0;
    groups_done = 0;
    row_in_strip = 0;
    lf_in_valid = 1'b0;
    tf_in_valid = 1'b0;
    lf_in_fire = 1'b0;
    tf_in_fire = 1'b0;
    lf_hold = 1'b0;
    pv_hold = 1'b0;
    outputs_blocked = 1'b0;
    block_outputs_at = -1;
    lf_out_blocked_until = 0;
    lf_out_held = 1'b0;
  endfunction

  function automatic void step_reset();
    if (!rst_n) reset_edges++;
    else reset_edges = 0;
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
    end
    if (reset_left > 0) begin
      if (rst_n) begin
        abandon_streams();
        reset_fall_ns = $realtime + period_ns / 2.0;
      end
      rst_n = 1'b0;
      refused_model = 1'b1;
      reset_left--;
    end else begin
      if (!rst_n) reset_rise_ns = $realtime + period_ns / 2.0;
      rst_n = 1'b1;
    end
    if (reset_edges >= RESET_GRACE) reset_seen = 1'b1;
  endfunction

  function automatic bit reset_settling();
    return (reset_edges > 0 || !rst_n) && reset_edges < RESET_GRACE;
  endfunction

  function automatic bit reset_judged();
    return reset_edges >= RESET_GRACE;
  endfunction

  function automatic bit ports_quiet();
    return (!rst_n && reset_edges >= PORT_GRACE) || reset_judged();
  endfunction

  function automatic void drive_lf_in();
    bit on = flow_step(CH_LF_IN);
    if (!rst_n) begin
      lf_in_valid = 1'b0;
      return;
    end
    if (lf_in_valid && !lf_in_fire) return;
    lf_in_valid = 1'b0;
    if (lf_in_enable && on && lf_in_next < lf_in_total && lf_in_next < lf_in_limit && cycle >= lf_in_earliest) begin
      lf_in_valid = 1'b1;
      {lf_in_flags, lf_in_data} = lf_in_mem[lf_in_next];
    end
  endfunction

  function automatic void drive_tf_in();
    bit on = flow_step(CH_TF_IN);
    bit held;
    if (!rst_n) begin
      tf_in_valid = 1'b0;
      return;
    end
    if (tf_in_valid && !tf_in_fire) return;
    tf_in_valid = 1'b0;
    held = tf_hold_map >= 0 && tf_since_reset == MAP_BEATS * tf_hold_map &&
           (tf_release_at == 0 || cycle < tf_release_at);
    if (tf_in_enable && on && !held && tf_next < tf_total) begin
      tf_in_valid = 1'b1;
      tf_in_data = tf_mem[tf_next];
    end
  endfunction

  function automatic void accept_inputs();
    int maps_before = maps_done;
    int groups_before = groups_done;
    int f;
    logic [7:0] fl;

    if (ports_quiet() && (lf_in_ready !== 1'b0 || tf_in_ready !== 1'b0))
      report($sformatf("input ready high in core reset (lf_in_ready %b, tf_in_ready %b)", lf_in_ready, tf_in_ready));
    if (rst_n && reset_seen && start_issued == 0 && lf_in_ready !== 1'b0)
      report("lf_in_ready high after core reset before any START");
    if (reset_seen && ($isunknown(lf_in_ready) || $isunknown(tf_in_ready)))
      report("input ready unknown");

    lf_in_fire = rst_n && lf_in_valid && lf_in_ready === 1'b1;
    tf_in_fire = rst_n && tf_in_valid && tf_in_ready === 1'b1;

    if (lf_in_fire) begin
      fl = lf_in_flags;
      f = in_frame;
      if (lf_in_next == frame_lf_in_first[f]) begin
        if (first_lf_in_ns == 0.0) first_lf_in_ns = $realtime + period_ns / 2.0;
        if (start_issued <= f - frame_base)
          report($sformatf("lf_in took the first sample of %s before its START was written", frame_name[f]));
        if (f > frame_base && (lf_out_next < frame_lf_first[f - 1] + frame_lf_count[f - 1] ||
                               pv_next < frame_pv_first[f - 1] + frame_pv_count[f - 1]))
          report($sformatf("lf_in took the first sample of %s while %s was still in the block (lf_out %0d of %0d, pv_out %0d of %0d left)",
                           frame_name[f], frame_name[f - 1],
                           frame_lf_first[f - 1] + frame_lf_count[f - 1] - lf_out_next, frame_lf_count[f - 1],
                           frame_pv_first[f - 1] + frame_pv_count[f - 1] - pv_next, frame_pv_count[f - 1]));
      end

      if (fl[0]) row_in_strip = fl[2] ? 0 : row_in_strip + 1;
      if (fl[0] && row_in_strip % STRIP == 0) begin
        if (maps_before <= groups_started)
          report($sformatf("lf_in took the first sample of LF group %0d before its map was complete (%0d maps complete)",
                           groups_started, maps_before));
        groups_started++;
      end
      if (fl[1] && (row_in_strip % STRIP == STRIP - 1 || fl[3])) groups_done++;
      if (tf_hold_map >= 0 && groups_done == tf_hold_map && tf_release_at == 0)
        tf_release_at = cycle + tf_hold_cycles;

      if (block_outputs_at == lf_in_next) outputs_blocked = 1'b1;
      if (lf_out_block_at == lf_in_next) lf_out_blocked_until = cycle + lf_out_block_cycles;
      if (lf_in_spacing > 0) lf_in_earliest = cycle + lf_in_spacing;

      lf_in_next++;
      if (lf_in_next == frame_lf_in_first[f] + frame_lf_in_count[f]) begin
        frames_in_done++;
        in_frame++;
      end
      last_progress = cycle;
    end

    if (tf_in_fire) begin
      if (tf_since_reset % MAP_BEATS == 0 && tf_since_reset > 0 && groups_before < tf_since_reset / MAP_BEATS)
        report($sformatf("tf_in took the first beat of map %0d before the last row of LF group %0d was taken",
                         tf_since_reset / MAP_BEATS, tf_since_reset / MAP_BEATS - 1));
      tf_since_reset++;
      if (tf_since_reset % MAP_BEATS == 0) maps_done++;
      tf_next++;
      last_progress = cycle;
    end
  endfunction

  function automatic void check_lf_out();
    logic [67:0] got = {lf_out_flags, lf_out_tile, lf_out_data};
    logic [67:0] want;
    bit on = flow_step(CH_LF_OUT);
    lf_out_ready = on && !outputs_blocked && !lf_out_held && cycle >= lf_out_blocked_until;

    if (ports_quiet()) begin
      if (lf_out_valid !== 1'b0) report("lf_out_valid high in core reset");
      lf_hold = 1'b0;
      return;
    end
    if (reset_settling()) begin
      lf_hold = 1'b0;
      return;
    end
    if (reset_seen && $isunknown(lf_out_valid)) report("lf_out_valid unknown");
    if (lf_hold && (lf_out_valid !== 1'b1 || got !== lf_hold_value))
      report($sformatf("lf_out changed while stalled: valid %b, %h after %h", lf_out_valid, got, lf_hold_value));

    if (lf_out_valid === 1'b1) begin
      if ($isunknown(got)) report($sformatf("lf_out payload unknown: %h", got));
      if (lf_out_next >= lf_out_total || start_issued == 0) begin
        if (!lf_orphan) report($sformatf("lf_out valid with no frame in the block: %h", got));
        lf_orphan = 1'b1;
      end else if (lf_out_ready) begin
        want = lf_exp[lf_out_next];
        if (got !== want)
          report($sformatf("lf_out %s: expected flags %h tile %h data %h, got flags %h tile %h data %h",
                           lf_place(lf_out_next), want[67:64], want[63:48], want[47:0],
                           got[67:64], got[63:48], got[47:0]));
        lf_out_at[lf_out_next] = cycle;
        lf_out_next++;
        if (lf_out_next == lf_out_hold_at) lf_out_held = 1'b1;
        last_out_ns = $realtime + period_ns / 2.0;
        last_progress = cycle;
      end
    end else begin
      lf_orphan = 1'b0;
    end
    lf_hold = lf_out_valid === 1'b1 && !lf_out_ready;
    lf_hold_value = got;
  endfunction

  function automatic void check_pv_out();
    logic [23:0] got = {pv_out_flags, pv_out_chan, pv_out_phase, pv_out_data};
    logic [23:0] want;
    bit on = flow_step(CH_PV_OUT);
    pv_out_ready = on && !outputs_blocked;

    if (ports_quiet()) begin
      if (pv_out_valid !== 1'b0) report("pv_out_valid high in core reset");
      pv_hold = 1'b0;
      return;
    end
    if (reset_settling()) begin
      pv_hold = 1'b0;
      return;
    end
    if (reset_seen && $isunknown(pv_out_valid)) report("pv_out_valid unknown");
    if (pv_hold && (pv_out_valid !== 1'b1 || got !== pv_hold_value))
      report($sformatf("pv_out changed while stalled: valid %b, %h after %h", pv_out_valid, got, pv_hold_value));

    if (pv_out_valid === 1'b1) begin
      if ($isunknown(got)) report($sformatf("pv_out payload unknown: %h", got));
      if (pv_next >= pv_total || start_issued == 0) begin
        if (!pv_orphan) report($sformatf("pv_out valid with no frame in the block: %h", got));
        pv_orphan = 1'b1;
      end else if (pv_out_ready) begin
        want = pv_exp[pv_next];
        if (got !== want)
          report($sformatf("pv_out sample %0d of %s: expected flags %h chan %0d phase %0d data %h, got flags %h chan %0d phase %0d data %h",
                           (pv_next - frame_pv_first[frame_of_lf(pv_next / 12)]) % 12, lf_place(pv_next / 12),
                           want[23:20], want[19:18], want[17:16], want[15:0],
                           got[23:20], got[19:18], got[17:16], got[15:0]));
        pv_out_at[pv_next] = cycle;
        pv_next++;
        last_pv_ns = $realtime + period_ns / 2.0;
        last_out_ns = last_pv_ns;
        last_progress = cycle;
      end
    end else begin
      pv_orphan = 1'b0;
    end
    pv_hold = pv_out_valid === 1'b1 && !pv_out_ready;
    pv_hold_value = got;
  endfunction

  always @(negedge clk) begin
    cycle++;
    step_reset();
    drive_lf_in();
    drive_tf_in();
    accept_inputs();
    check_lf_out();
    check_pv_out();
    if (!work_pending() || !rst_n) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      fatal($sformatf("no transfer for %0d cycles (lf_in %0d/%0d, tf_in %0d/%0d, lf_out %0d/%0d, pv_out %0d/%0d)",
                      STALL_LIMIT, lf_in_next, lf_in_total, tf_next, tf_total, lf_out_next, lf_out_total,
                      pv_next, pv_total));
  end

  // clocks

  task automatic run_clk();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  // pclk starts off the clk grid, and pclk_shift_ns moves its phase once
  task automatic run_pclk();
    #(1.3);
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns);
      pclk = 1'b0;
      #(pclk_half_ns + pclk_shift_ns);
      pclk_shift_ns = 0.0;
    end
  endtask

  // apb master (called at a falling edge of pclk)

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int waited = 0;
    bit start = write && addr == ADDR_CTRL && wdata[0];
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_setup_ns = $realtime;
    if (start) start_issued++;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        fatal($sformatf("APB %s of %h got no pready in %0d pclk cycles", write ? "write" : "read", addr, APB_TIMEOUT));
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_done_ns = $realtime;
    if ($isunknown(err) || (!write && $isunknown(rdata)))
      report($sformatf("APB %s of %h ended with unknown prdata %h or pslverr %b", write ? "write" : "read", addr, rdata, err));
    if (start && err === 1'b1) start_issued--;
    if (err === 1'b1) refused_model = 1'b1;
    else if (write && addr == ADDR_CTRL && wdata[1]) refused_model = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit want_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    @(negedge pclk);
    apb_transfer(1'b1, addr, data, rdata, err);
    if (err !== want_err)
      report($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, addr, err, want_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit want_err = 1'b0);
    logic err;
    @(negedge pclk);
    apb_transfer(1'b0, addr, 32'h0, data, err);
    if (err !== want_err)
      report($sformatf("APB read of %h: pslverr %b, expected %b", addr, err, want_err));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (want & mask))
      report($sformatf("read of %h%s: expected %h, got %h (mask %h)", addr, what, want & mask, data & mask, mask));
  endtask

  function automatic logic [31:0] with_refused(logic [31:0] status);
    return status | (refused_model ? STATUS_REFUSED : 32'h0);
  endfunction

  task automatic expect_status(input logic [31:0] want, input logic [31:0] mask, input string what);
    apb_expect(ADDR_STATUS, with_refused(want), mask | STATUS_REFUSED, {" (STATUS ", what, ")"});
  endtask

  task automatic apb_reset();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b0;
    // presetn is registered at the pin, so pready and pslverr drop one pclk
    // edge after the reset is first sampled
    for (int i = 0; i < PRESET_CYCLES; i++) begin
      @(negedge pclk);
      if (i > 0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report($sformatf("pready %b, pslverr %b in APB reset, %0d pclk edges after presetn fell", apb_pready, apb_pslverr, i + 1));
    end
    presetn = 1'b1;
  endtask

  // core reset (request at a rising edge, the engine applies it)

  task automatic core_reset_request(int cycles);
    @(posedge clk);
    reset_request = cycles;
  endtask

  task automatic core_reset_wait();
    @(posedge clk);
    while (reset_request > 0 || reset_left > 0 || !rst_n) @(posedge clk);
  endtask

  task automatic core_reset(int cycles = RESET_CYCLES);
    core_reset_request(cycles);
    core_reset_wait();
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
  endtask

  // frame control

  task automatic program_frame(int f);
    for (int i = 0; i < CFG_REGS; i++) begin
      apb_write(cfg_addr(i), {16'h0, frame_cfg[f][i]});
      shadow_model[i] = {16'h0, frame_cfg[f][i]} & cfg_mask(i);
    end
  endtask

  // only the registers that differ from the shadow set
  task automatic program_changes(int f);
    for (int i = 0; i < CFG_REGS; i++)
      if (({16'h0, frame_cfg[f][i]} & cfg_mask(i)) != shadow_model[i]) begin
        apb_write(cfg_addr(i), {16'h0, frame_cfg[f][i]});
        shadow_model[i] = {16'h0, frame_cfg[f][i]} & cfg_mask(i);
      end
  endtask

  task automatic write_start(bit want_err = 1'b0);
    apb_write(ADDR_CTRL, 32'h1, want_err);
  endtask

  task automatic wait_start_taken();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      if (status[4] !== refused_model)
        report($sformatf("STATUS %h while waiting for START to take effect, expected REFUSED %b", status, refused_model));
      if (++polls > 100000) fatal("START stays pending");
    end while (status[1]);
  endtask

  // program and start every frame from first to last, each as soon as the
  // previous START has taken effect
  task automatic run_frames(int first, int last);
    for (int f = first; f <= last; f++) begin
      if (f > first) wait_start_taken();
      program_frame(f);
      write_start();
    end
  endtask

  task automatic wait_done();
    while (work_pending()) @(posedge clk);
  endtask

  task automatic wait_lf_out(int count);
    while (lf_out_next < count) @(posedge clk);
  endtask

  task automatic finish_traffic();
    logic [31:0] status;
    wait_done();
    repeat (300) @(posedge clk);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b001)
      report($sformatf("STATUS %h after the last frame, expected IDLE alone", status));
    if (status[4] !== refused_model)
      report($sformatf("STATUS %h after the last frame, expected REFUSED %b", status, refused_model));
    for (int f = frame_base; f < frame_count; f++)
      $display("frame %s: %0d x %0d, %0d LF pixels and %0d preview samples checked", frame_name[f],
               frame_w[f], frame_h[f], frame_lf_count[f], frame_pv_count[f]);
  endtask

  task automatic check_reset_registers(string when);
    apb_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, {" (STATUS ", when, ")"});
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {" (CTRL ", when, ")"});
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {" (ID ", when, ")"});
    for (int i = 0; i < CFG_REGS; i++)
      apb_expect(cfg_addr(i), cfg_reset(i), 32'hFFFF_FFFF, {" (", cfg_name(i), " ", when, ")"});
    apb_expect(ADDR_LF_IN_CNT, 32'h0, 32'hFFFF_FFFF, {" (LF_IN_CNT ", when, ")"});
    apb_expect(ADDR_LF_OUT_CNT, 32'h0, 32'hFFFF_FFFF, {" (LF_OUT_CNT ", when, ")"});
    apb_expect(ADDR_PV_OUT_CNT, 32'h0, 32'hFFFF_FFFF, {" (PV_OUT_CNT ", when, ")"});
  endtask

  task automatic check_shadow(string when);
    for (int i = 0; i < CFG_REGS; i++)
      apb_expect(cfg_addr(i), shadow_model[i], 32'hFFFF_FFFF, {" (", cfg_name(i), " ", when, ")"});
  endtask

  task automatic check_counters(int f_first, int f_last);
    int lf_in = 0, lf_out = 0, pv = 0;
    for (int f = f_first; f <= f_last; f++) begin
      lf_in += frame_lf_in_count[f];
      lf_out += frame_lf_count[f];
      pv += frame_pv_count[f];
    end
    apb_expect(ADDR_LF_IN_CNT, lf_in, 32'hFFFF_FFFF, " (LF_IN_CNT)");
    apb_expect(ADDR_LF_OUT_CNT, lf_out, 32'hFFFF_FFFF, " (LF_OUT_CNT)");
    apb_expect(ADDR_PV_OUT_CNT, pv, 32'hFFFF_FFFF, " (PV_OUT_CNT)");
  endtask

  // runs

  task automatic inner_timing(input int f, output real lf_rate, output real pv_rate, output int worst, output int late,
                              output int first, output int stop);
    int k, sw, h, base, lat;

    // whole rows of the middle strip, without its first and last three rows
    k = strips_of(frame_w[f]) / 2;
    sw = strip_width(frame_w[f], k);
    h = frame_h[f];
    base = frame_lf_first[f] + h * STRIP * k;
    first = base + 3 * sw;
    stop = base + (h - 3) * sw;
    lf_rate = real'(lf_out_at[stop] - lf_out_at[first]) / real'(stop - first);
    pv_rate = real'(pv_out_at[12 * stop] - pv_out_at[12 * first]) / real'(12 * (stop - first));

    // only windows completed by an in-strip pixel have a marker at the ports,
    // so windows completed by an overlap, mirrored or flush column are left
    // to the design's own latency assertion
    worst = -1000000;
    late = 0;
    for (int s = 0; s < strips_of(frame_w[f]); s++) begin
      sw = strip_width(frame_w[f], s);
      base = frame_lf_first[f] + h * STRIP * s;
      for (int r = 0; r + 2 < h; r++)
        for (int c = 0; c + 2 < sw; c++)
          for (int p = 0; p < 12; p++) begin
            lat = pv_out_at[12 * (base + r * sw + c) + p] - lf_out_at[base + (r + 2) * sw + c + 2] - 4 * (p / 4);
            if (lat > worst) worst = lat;
            if (lat > 10) late++;
          end
    end
  endtask

  task automatic run_workload();
    int f = load_case("workload");
    int first, stop, worst, late;
    real lf_rate, pv_rate;

    run_frames(f, f);
    finish_traffic();
    inner_timing(f, lf_rate, pv_rate, worst, late, first, stop);

    $display("FIGURE lf_cycles_per_pixel %0.2f", lf_rate);
    $display("FIGURE full_start_ns %0.2f", edge_ns(lf_out_at[first]));
    $display("FIGURE full_end_ns %0.2f", edge_ns(lf_out_at[stop]));
    $display("FIGURE preview_cycles_per_sample %0.2f", pv_rate);
    $display("FIGURE preview_latency_cycles %0.2f", real'(worst));
    if (lf_rate > 12.0) report($sformatf("lf_out took %0.2f cycles per pixel over the inner strip, limit 12", lf_rate));
    if (pv_rate > 1.0) report($sformatf("pv_out took %0.2f cycles per sample over the inner strip, limit 1", pv_rate));
    if (late > 0) report($sformatf("%0d preview samples left more than 10 cycles after their window, worst %0d", late, worst));
  endtask

  task automatic run_quarter();
    int f = load_case("quarter");
    lf_in_spacing = 48;
    run_frames(f, f);
    finish_traffic();
    $display("FIGURE quarter_start_ns %0.2f", first_lf_in_ns);
    $display("FIGURE quarter_end_ns %0.2f", last_pv_ns);
  endtask

  task automatic run_idle();
    int f = load_case("idle");
    real start_ns;
    run_frames(f, f);
    wait_done();
    start_ns = last_out_ns;

    // once drained, the block stops its zone clock and shuts both input ports
    #(start_ns + 200.0 - $realtime);
    while ($realtime < start_ns + 20000.0) begin
      @(posedge clk);
      if (lf_in_ready !== 1'b0 || tf_in_ready !== 1'b0)
        report($sformatf("input ready high at idle (lf_in_ready %b, tf_in_ready %b)", lf_in_ready, tf_in_ready));
    end
    $display("FIGURE idle_start_ns %0.2f", start_ns);
    $display("FIGURE idle_end_ns %0.2f", start_ns + 20000.0);
    finish_traffic();
  endtask

  task automatic run_backpressure();
    int f = load_case("stress");
    int g = load_case("workload");
    set_flow(CH_LF_IN, FLOW_RANDOM);
    set_flow(CH_TF_IN, FLOW_RANDOM);
    set_flow(CH_LF_OUT, FLOW_LONG);
    set_flow(CH_PV_OUT, FLOW_LONG);
    run_frames(f, g);
    finish_traffic();
  endtask

  task automatic run_widths();
    int first = load_case("w1");
    int last;
    void'(load_case("w2"));
    void'(load_case("w3"));
    void'(load_case("w257"));
    void'(load_case("w258"));
    last = load_case("w259");
    run_frames(first, last);
    finish_traffic();
  endtask

  task automatic run_groups();
    int f = load_case("tall");
    int g = load_case("tall");
    int stopped_at;

    // the second map of the second frame waits after its group's last row
    tf_hold_map = frame_tf_count[f] / MAP_BEATS + 1;
    tf_hold_cycles = 3000;
    run_frames(f, g);
    while (tf_release_at == 0 || cycle < tf_release_at) @(posedge clk);

    stopped_at = lf_out_next - frame_lf_first[g];
    $display("second map of %s held until cycle %0d, lf_out stopped at pixel %0d in cycle %0d", frame_name[g],
             tf_release_at, stopped_at, lf_out_at[lf_out_next - 1]);
    if (stopped_at != 255 * frame_w[g])
      report($sformatf("lf_out of %s stood at pixel %0d while its second map was held, expected the end of row 254",
                       frame_name[g], stopped_at));
    if (cycle - lf_out_at[lf_out_next - 1] < tf_hold_cycles / 2)
      report($sformatf("lf_out still moving %0d cycles before the held map was released",
                       cycle - lf_out_at[lf_out_next - 1]));
    finish_traffic();
  endtask

  task automatic run_frames_case();
    int a = load_case("frame_a");
    int b = load_case("frame_b");
    logic [31:0] status;
    int k = strips_of(frame_w[a]) - 1;

    // frame_a stops short of its last row until the pending window is tested
    lf_in_limit = frame_lf_in_first[a] + frame_lf_in_count[a] - strip_row_beats(frame_w[a], k);
    program_frame(a);
    write_start();
    wait_start_taken();
    program_frame(b);
    write_start();

    apb_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b110)
      report($sformatf("STATUS %h with frame_a open and frame_b's START written, expected pending and open", status));
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "after CLEAR with START pending");
    for (int i = 0; i < CFG_REGS; i++)
      apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
    write_start(1'b1);
    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "after writes refused while START was pending");
    check_shadow("after writes while START pending");

    while (lf_in_next < lf_in_limit) @(posedge clk);
    lf_in_limit = LF_IN_MAX;
    finish_traffic();
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [12] = '{12'h00C, 12'h01C, 12'h02C, 12'h098, 12'h03C, 12'h07C,
                                   12'h08C, 12'h090, 12'h100, 12'h800, 12'hFFC, 12'h011};
    logic [11:0] read_only [5] = '{ADDR_STATUS, ADDR_ID, ADDR_LF_IN_CNT, ADDR_LF_OUT_CNT, ADDR_PV_OUT_CNT};
    logic [31:0] data, status;
    int f, g;

    lf_in_enable = 1'b0;
    tf_in_enable = 1'b0;
    check_reset_registers("after reset");

    // every configuration register
    for (int i = 0; i < CFG_REGS; i++) begin
      apb_write(cfg_addr(i), 32'hFFFF_FFFF);
      apb_expect(cfg_addr(i), cfg_mask(i), 32'hFFFF_FFFF, {" (", cfg_name(i), " all ones)"});
      apb_write(cfg_addr(i), 32'h0);
      apb_expect(cfg_addr(i), 32'h0, 32'hFFFF_FFFF, {" (", cfg_name(i), " zero)"});
    end
    for (int i = 0; i < CFG_REGS; i++) begin
      shadow_model[i] = (32'hA5C3_0000 | 32'(i * 16'h0B11 + 16'h1357)) & cfg_mask(i);
      apb_write(cfg_addr(i), (32'hA5C3_0000 | 32'(i * 16'h0B11 + 16'h1357)));
    end
    check_shadow("after distinct writes");

    // read-only and unmapped addresses
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CLEAR)");
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], data, 1'b1);
    end
    apb_expect(ADDR_STATUS, STATUS_IDLE | STATUS_REFUSED, 32'hFFFF_FFFF, " (STATUS after refused writes)");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after refused writes)");
    apb_expect(ADDR_LF_IN_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_IN_CNT after refused writes)");
    apb_expect(ADDR_LF_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_OUT_CNT after refused writes)");
    apb_expect(ADDR_PV_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (PV_OUT_CNT after refused writes)");
    check_shadow("after refused writes");

    // CTRL without START, CLEAR included
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CTRL write without START)");

    // START rules on two small frames
    f = load_case("idle");
    g = load_case("idle");
    program_frame(f);
    write_start();
    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN), 32'hFFFF_FFFF, " (STATUS with a frame open and no map)");
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, " (CTRL after START)");
    write_start();
    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN | STATUS_PENDING), 32'hFFFF_FFFF, " (STATUS with START pending)");
    for (int i = 0; i < CFG_REGS; i++)
      apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
    write_start(1'b1);
    check_shadow("after writes while START pending");

    tf_in_enable = 1'b1;
    while (tf_next < frame_tf_first[f] + frame_tf_count[f]) @(posedge clk);
    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN | STATUS_PENDING | STATUS_MAP), 32'hFFFF_FFFF,
               " (STATUS with the map complete)");

    // stop both outputs as the first frame's last sample is taken
    block_outputs_at = frame_lf_in_first[f] + frame_lf_in_count[f] - 1;
    lf_in_limit = frame_lf_in_first[g];
    lf_in_enable = 1'b1;
    while (lf_in_next < lf_in_limit) @(posedge clk);
    expect_status(STATUS_PENDING, 32'h7, "with the first frame taken and its output held");
    if (pv_next >= frame_pv_first[g])
      report("the first frame left before its output was held");
    outputs_blocked = 1'b0;
    while (pv_next < frame_pv_first[g]) @(posedge clk);
    wait_start_taken();
    expect_status(STATUS_OPEN, 32'h7, "once the second START took effect");
    lf_in_limit = LF_IN_MAX;
    finish_traffic();
    check_counters(f, g);
  endtask

  task automatic run_tiles();
    int h = load_case("h9");
    int p = load_case("partial");
    int n = load_case("h18");
    int g = load_case("h1b");
    int last = frame_lf_in_first[n] + frame_lf_in_count[n] - 1;
    int taken_at;

    // lf_out stalls in long stretches, and hard for 3000 cycles once the
    // last row is in, while the next map waits on tf_in
    set_flow(CH_LF_OUT, FLOW_SLOW);
    lf_out_block_at = frame_lf_in_first[h] + frame_lf_in_count[h] - 1;
    lf_out_block_cycles = 3000;
    lf_in_limit = last;
    run_frames(h, p);
    while (lf_out_next < frame_lf_first[p]) @(posedge clk);
    set_flow(CH_LF_OUT, FLOW_FULL);

    // h18's last tile row (rows 16 and 17) is copied from the slot that
    // takes row 17, which sends nothing. lf_out holds after four pixels, so
    // with the four in the LF output queue eight credits come back, enough
    // to reach that slot and no further. Row 17 comes after 300 idle cycles,
    // so the copy is the front end's only work, and the next map must still
    // be taken while lf_out holds.
    lf_out_hold_at = frame_lf_first[n] + 4;
    wait_start_taken();
    program_frame(n);
    write_start();
    while (lf_in_next < last) @(posedge clk);
    repeat (300) @(posedge clk);
    lf_in_limit = LF_IN_MAX;
    while (lf_in_next <= last) @(posedge clk);
    taken_at = cycle;
    while (tf_next <= frame_tf_first[g] && cycle - taken_at < 1000) @(posedge clk);
    if (tf_next <= frame_tf_first[g])
      report($sformatf("tf_in took no beat of the map of %s in 1000 cycles after the last row of %s, with lf_out held after its fourth pixel",
                       frame_name[g], frame_name[n]));
    else
      $display("map of %s taken %0d cycles after the last row of %s, lf_out held", frame_name[g], cycle - taken_at, frame_name[n]);
    lf_out_held = 1'b0;
    lf_out_hold_at = -1;
    wait_start_taken();
    program_frame(g);
    write_start();
    finish_traffic();
  endtask

  // the store is emptied only after a core reset has abandoned its streams
  function automatic void clear_cases();
    lf_in_total = 0;
    tf_total = 0;
    lf_out_total = 0;
    pv_total = 0;
    lf_in_next = 0;
    tf_next = 0;
    lf_out_next = 0;
    pv_next = 0;
    frame_count = 0;
    frame_base = 0;
    in_frame = 0;
  endfunction

  // One-row frames, each cut by a core reset at a cycle stepped over the tile
  // row load that follows its last sample. The frame after the reset is one
  // row high too, so its map may reopen only once the cache holds its own
  // tile row, and the next frame's map, offered at once, would otherwise
  // show in its tile factors.
  task automatic run_rows();
    int f, g;
    f = load_case("h1a");
    program_changes(f);
    write_start();
    for (int step = 0; step < ROW_STEPS; step++) begin
      while (lf_in_next < frame_lf_in_first[f] + frame_lf_in_count[f]) @(posedge clk);
      repeat (step) @(posedge clk);
      core_reset();
      clear_cases();
      g = load_case((step % 2 == 0) ? "h1b" : "h1a");
      f = load_case((step % 2 == 0) ? "h1a" : "h1b");
      program_changes(g);
      write_start();
      wait_start_taken();
      write_start();
      wait_lf_out(frame_lf_first[f]);
    end
    $display("%0d one-row frames checked, each after a core reset stepped over the previous frame's tile row load", ROW_STEPS);
    finish_traffic();
  endtask

  // resets

  task automatic reset_mid_traffic();
    int f = load_case("stress");
    int g;
    run_frames(f, f);
    wait_lf_out(frame_lf_first[f] + frame_lf_count[f] / 2);
    core_reset_request(RESET_CYCLES);
    @(posedge clk);
    g = load_case("frame_a");
    core_reset_wait();
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
    check_reset_registers("after core reset in traffic");
    run_frames(g, g);
    wait_done();
    check_counters(g, g);
  endtask

  // cut an access after some pclk cycles with presetn, then read back in the
  // first cycle after presetn rises
  task automatic apb_cut(input logic write, input int reg_index, input logic [31:0] data, input int cut);
    logic [31:0] rdata, old;
    logic err;
    bit done = 1'b0;
    old = shadow_model[reg_index];
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = cfg_addr(reg_index);
    apb_pwdata = data;
    for (int i = 0; i < cut && !done; i++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      if (apb_pready === 1'b1) done = 1'b1;
    end
    if (done) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_reset();
    apb_transfer(1'b0, cfg_addr(reg_index), 32'h0, rdata, err);
    if (err !== 1'b0)
      report($sformatf("first access after APB reset ended with pslverr (cut after %0d cycles)", cut));
    if (rdata !== old && !(write && rdata === (data & cfg_mask(reg_index))))
      report($sformatf("%s reads %h after a %s cut after %0d pclk cycles, expected %h%s", cfg_name(reg_index), rdata,
                       write ? "write" : "read", cut, old,
                       write ? $sformatf(" or %h", data & cfg_mask(reg_index)) : ""));
    shadow_model[reg_index] = rdata;
  endtask

  task automatic reset_apb_alone();
    int f = load_case("frame_b");
    run_frames(f, f);
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    for (int cut = 0; cut < 7; cut++) begin
      apb_cut(1'b1, (3 * cut + 1) % CFG_REGS, 32'h0000_6A00 + 32'(cut * 16'h0111), cut);
      apb_cut(1'b0, (3 * cut + 2) % CFG_REGS, 32'h0, cut);
    end
    apb_write(cfg_addr(0), 32'h0000_1234);
    shadow_model[0] = 32'h1234;
    check_shadow("after APB resets");
    finish_traffic();
  endtask

  // both resets together, started from traffic with an access in flight
  task automatic reset_both(int round);
    int f = load_case("frame_a");
    int g;
    int delay;
    set_flow(CH_LF_IN, FLOW_RANDOM);
    set_flow(CH_LF_OUT, FLOW_RANDOM);
    set_flow(CH_PV_OUT, FLOW_RANDOM);
    run_frames(f, f);
    wait_lf_out(frame_lf_first[f] + $urandom_range(frame_lf_count[f] - 10, 5));
    delay = $urandom_range(4);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = cfg_addr(round);
    apb_pwdata = 32'h0000_0F0F;
    repeat (delay) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    fork
      core_reset_request(RESET_CYCLES);
      apb_reset();
    join
    tf_in_enable = 1'b0;
    g = load_case("frame_b");
    core_reset_wait();
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
    set_flow(CH_LF_IN, FLOW_FULL);
    set_flow(CH_LF_OUT, FLOW_FULL);
    set_flow(CH_PV_OUT, FLOW_FULL);
    check_reset_registers($sformatf("after both resets, round %0d", round));
    tf_in_enable = 1'b1;
    run_frames(g, g);
    wait_done();
  endtask

  // core reset against one APB access, its start stepped over every core
  // cycle of the access. An access ends with pslverr and no effect or
  // normally with its effect, which the reset may clear again only if it
  // started after the access did.
  int sweep_refused = 0;
  int sweep_taken = 0;
  int sweep_cleared = 0;

  task automatic reset_sweep_step(int reg_index, int offset, int length, bit write);
    logic [31:0] rdata, data, prior, after_value;
    logic err;
    real fall_ns, rise_ns, setup_ns, done_ns;
    bit strict, idle_core;

    data = (32'h0000_5A5A ^ 32'(offset * 16'h0713)) & cfg_mask(reg_index);
    if (data == cfg_reset(reg_index)) data = ~data & cfg_mask(reg_index);
    prior = shadow_model[reg_index];
    apb_write(ADDR_CTRL, CTRL_CLEAR);

    @(negedge pclk);
    fork
      begin
        repeat (5) @(negedge pclk);
        apb_transfer(write, cfg_addr(reg_index), data, rdata, err);
        setup_ns = apb_setup_ns;
        done_ns = apb_done_ns;
      end
      begin
        repeat (25 + offset) @(posedge clk);
        reset_request = length;
      end
    join
    core_reset_wait();
    repeat (10) @(posedge clk);
    fall_ns = reset_fall_ns;
    rise_ns = reset_rise_ns;
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
    apb_read(cfg_addr(reg_index), after_value);

    strict = setup_ns >= fall_ns + RESET_GRACE * period_ns;
    idle_core = fall_ns > done_ns;
    if (strict && done_ns < rise_ns && err !== 1'b1)
      report($sformatf("access inside a core reset ended without pslverr (offset %0d)", offset));
    if (idle_core && err !== 1'b0)
      report($sformatf("access before a core reset ended with pslverr (offset %0d)", offset));
    if (write) begin
      if (err === 1'b1 && after_value !== cfg_reset(reg_index))
        report($sformatf("write ended with pslverr but %s reads %h (offset %0d)", cfg_name(reg_index), after_value, offset));
      if (err === 1'b0 && strict && after_value !== data)
        report($sformatf("write after a core reset ended normally but %s reads %h, expected %h (offset %0d)",
                         cfg_name(reg_index), after_value, data, offset));
      if (err === 1'b0 && idle_core && after_value !== cfg_reset(reg_index))
        report($sformatf("%s reads %h after a core reset, expected its reset value (offset %0d)",
                         cfg_name(reg_index), after_value, offset));
      if (after_value !== data && after_value !== cfg_reset(reg_index))
        report($sformatf("%s reads %h after a write of %h cut by a core reset (offset %0d)",
                         cfg_name(reg_index), after_value, data, offset));
    end else begin
      if (err === 1'b1 && rdata !== 32'h0)
        report($sformatf("read ended with pslverr and prdata %h (offset %0d)", rdata, offset));
      if (err === 1'b0 && strict && rdata !== cfg_reset(reg_index))
        report($sformatf("read after a core reset returned %h, expected %h (offset %0d)", rdata, cfg_reset(reg_index), offset));
      if (err === 1'b0 && idle_core && rdata !== prior)
        report($sformatf("read before a core reset returned %h, expected %h (offset %0d)", rdata, prior, offset));
      if (err === 1'b0 && rdata !== prior && rdata !== cfg_reset(reg_index))
        report($sformatf("read cut by a core reset returned %h, expected %h or %h (offset %0d)",
                         rdata, prior, cfg_reset(reg_index), offset));
      if (after_value !== cfg_reset(reg_index))
        report($sformatf("%s reads %h after a core reset (offset %0d)", cfg_name(reg_index), after_value, offset));
    end
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a core reset with REFUSED clear before it (offset %0d)", offset));
    if (err === 1'b1) sweep_refused++;
    else if (!write || after_value === data) sweep_taken++;
    else sweep_cleared++;
    shadow_model[reg_index] = after_value;
  endtask

  task automatic reset_sweep();
    int n = 0;
    for (int phase = 0; phase < 4; phase++) begin
      pclk_shift_ns = 0.125;
      repeat (2) @(negedge pclk);
      for (int offset = -18; offset <= 26; offset++) begin
        if (phase == 3) begin
          apb_write(cfg_addr(n % CFG_REGS), 32'h0000_0C3C);
          shadow_model[n % CFG_REGS] = 32'h0C3C & cfg_mask(n % CFG_REGS);
        end
        reset_sweep_step(n % CFG_REGS, offset, RESET_CYCLES, phase != 3);
        n++;
      end
    end

    // long resets that hold the whole access
    reset_sweep_step(4, -10, 64, 1'b1);
    reset_sweep_step(5, -10, 64, 1'b0);
    $display("core reset sweep: %0d accesses refused with pslverr, %0d carried out, %0d carried out and cleared by the reset",
             sweep_refused, sweep_taken, sweep_cleared);
  endtask

  // presetn falls k core cycles after rst_n rises, with a write in flight,
  // and a different write follows in the first cycle after presetn
  task automatic reset_step_apb(int k);
    int a = k % CFG_REGS;
    int b = (k + 7) % CFG_REGS;
    logic [31:0] d = (32'h0000_3C5A + 32'(k * 16'h0101)) & cfg_mask(a);
    logic [31:0] e = (32'h0000_0A96 + 32'(k * 16'h0033)) & cfg_mask(b);
    logic [31:0] rdata, value;
    logic err;
    bit done = 1'b0;

    apb_write(ADDR_CTRL, CTRL_CLEAR);
    @(negedge pclk);
    fork
      begin
        repeat (38 - k) @(posedge clk);
        reset_request = RESET_CYCLES;
      end
      begin
        repeat (8) @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = cfg_addr(a);
        apb_pwdata = d;
        repeat (3) begin
          @(negedge pclk);
          if (!done) begin
            apb_penable = 1'b1;
            if (apb_pready === 1'b1) done = 1'b1;
          end else begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
        apb_reset();
        apb_transfer(1'b1, cfg_addr(b), e, rdata, err);
        if (err !== 1'b0) report($sformatf("write after APB reset ended with pslverr (step %0d)", k));
      end
    join
    core_reset_wait();

    for (int i = 0; i < CFG_REGS; i++) begin
      apb_read(cfg_addr(i), value);
      if (i == b) begin
        if (value !== e) report($sformatf("%s reads %h, expected %h (step %0d)", cfg_name(i), value, e, k));
      end else if (i == a) begin
        if (value !== d && value !== cfg_reset(i))
          report($sformatf("%s reads %h after a write cut by presetn, expected %h or %h (step %0d)",
                           cfg_name(i), value, d, cfg_reset(i), k));
      end else if (value !== cfg_reset(i)) begin
        report($sformatf("%s reads %h, expected its reset value %h (step %0d)", cfg_name(i), value, cfg_reset(i), k));
      end
    end
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a core reset with REFUSED clear before it (step %0d)", k));
  endtask

  task automatic run_resets();
    int f;
    reset_mid_traffic();
    reset_apb_alone();
    reset_both(0);
    reset_both(1);
    reset_sweep();
    for (int k = 0; k < 30; k++) reset_step_apb(k);

    core_reset();
    f = load_case("frame_a");
    run_frames(f, f);
    finish_traffic();
  endtask

  // smoothing skip

  function automatic int last_beat(int f);
    return frame_lf_in_first[f] + frame_lf_in_count[f] - 1;
  endfunction

  // SKIP alternates over four widths, and each frame's SMOOTH is written while the frame before
  // it is in flight
  task automatic skip_alternate();
    int wide = load_case("skip_wide");
    int last;
    void'(load_case("w259"));
    void'(load_case("tiny_skip"));
    last = load_case("frame_a");

    program_frame(wide);
    write_start();
    wait_start_taken();
    program_frame(wide + 1);
    write_start();
    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "with skip_wide open and w259's START pending");
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    apb_write(ADDR_SMOOTH, 32'h1, 1'b1);
    apb_expect(ADDR_SMOOTH, 32'h0, 32'hFFFF_FFFF, " (SMOOTH after a write refused while START was pending)");
    expect_status(STATUS_PENDING, STATUS_PENDING, "after a SMOOTH write refused while START was pending");
    for (int f = wide + 2; f <= last; f++) begin
      wait_start_taken();
      program_frame(f);
      write_start();
    end
    finish_traffic();
  endtask

  // Each START is written while the frame before it has all its input in and its outputs held.
  // A SMOOTH write of the old SKIP then meets the release of those outputs, stepped a clk cycle
  // at a time, so that it lands before, in and after the cycle in which the START takes effect.
  // A refused write leaves the new SKIP in the shadow set, a taken one the old, and the frame
  // must be computed with the new SKIP either way.
  task automatic skip_boundary();
    int p, q, drain, released, lead, offset;
    int refused = 0, taken = 0;
    logic [31:0] rdata;
    logic err;

    // drain of a held frame, from the release of its outputs to its last preview sample
    p = load_case("tiny_skip");
    block_outputs_at = last_beat(p);
    program_changes(p);
    write_start();
    while (lf_in_next <= last_beat(p)) @(posedge clk);
    repeat (300) @(posedge clk);
    released = cycle;
    outputs_blocked = 1'b0;
    while (pv_next < frame_pv_first[p] + frame_pv_count[p]) @(posedge clk);
    drain = pv_out_at[pv_next - 1] - released;
    lead = pclk_cycles_in(drain + 300);

    p = load_case("tiny");
    block_outputs_at = last_beat(p);
    program_changes(p);
    write_start();

    for (int step = 0; step < SKIP_STEPS; step++) begin
      wait_start_taken();
      while (lf_in_next <= last_beat(p)) @(posedge clk);
      q = load_case((step % 2 == 0) ? "tiny_skip" : "tiny");
      block_outputs_at = (step < SKIP_STEPS - 1) ? last_beat(q) : -1;
      program_changes(q);
      write_start();
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      expect_status(STATUS_PENDING, STATUS_PENDING, "with a START written, REFUSED cleared and the outputs held");

      @(negedge pclk);
      offset = clk_cycles_of(lead) + SKIP_WINDOW - drain - step;
      fork
        begin
          repeat (lead) @(negedge pclk);
          apb_transfer(1'b1, ADDR_SMOOTH, 32'(frame_cfg[p][CFG_SMOOTH]), rdata, err);
        end
        begin
          repeat (offset) @(posedge clk);
          outputs_blocked = 1'b0;
        end
      join
      if (err === 1'b1) refused++;
      else begin
        taken++;
        shadow_model[CFG_SMOOTH] = 32'(frame_cfg[p][CFG_SMOOTH]);
      end
      apb_expect(ADDR_SMOOTH, shadow_model[CFG_SMOOTH], 32'hFFFF_FFFF,
                 $sformatf(" (SMOOTH after a write %0s with the outputs released %0d cycles before it)",
                           err === 1'b1 ? "refused" : "taken", clk_cycles_of(lead) - offset));
      expect_status(32'h0, 32'h0, $sformatf("after a SMOOTH write %0s with the outputs released %0d cycles before it",
                                            err === 1'b1 ? "refused" : "taken", clk_cycles_of(lead) - offset));
      p = q;
    end
    finish_traffic();
    $display("SMOOTH writes around START: %0d refused, %0d taken", refused, taken);
    if (refused == 0 || taken == 0)
      report("the SMOOTH writes did not straddle the cycle in which START takes effect");
  endtask

  // an APB reset halfway through a skipped frame keeps SKIP in both sets
  task automatic skip_apb_reset();
    int f = load_case("tiny_skip");
    int g = load_case("tiny_skip");
    program_changes(f);
    lf_in_limit = frame_lf_in_first[f] + 9;
    write_start();
    while (lf_in_next < lf_in_limit) @(posedge clk);
    @(negedge pclk);
    apb_reset();
    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH after an APB reset in a skipped frame)");
    lf_in_limit = LF_IN_MAX;
    wait_start_taken();
    program_changes(g);
    write_start();
    finish_traffic();
  endtask

  // a core reset halfway through a skipped frame clears SKIP, so the next frame is smoothed
  // without a SMOOTH write
  task automatic skip_core_reset();
    int f = load_case("tiny_skip");
    int g;
    program_changes(f);
    lf_in_limit = frame_lf_in_first[f] + 9;
    write_start();
    while (lf_in_next < lf_in_limit) @(posedge clk);
    core_reset();
    lf_in_limit = LF_IN_MAX;
    check_reset_registers("after a core reset in a skipped frame");
    clear_cases();
    g = load_case("tiny");
    program_changes(g);
    write_start();
    finish_traffic();
  endtask

  // the workload's frame with SKIP set and then without, whose timing must match
  task automatic skip_timing();
    int s = load_case("workload_skip");
    int n = load_case("workload");
    int first, stop, worst, late, skip_worst, skip_late;
    real lf_rate, pv_rate, skip_lf_rate, skip_pv_rate;

    run_frames(s, n);
    finish_traffic();
    inner_timing(s, skip_lf_rate, skip_pv_rate, skip_worst, skip_late, first, stop);
    inner_timing(n, lf_rate, pv_rate, worst, late, first, stop);

    $display("FIGURE skip_lf_cycles_per_pixel %0.2f", skip_lf_rate);
    $display("FIGURE skip_preview_cycles_per_sample %0.2f", skip_pv_rate);
    $display("FIGURE skip_preview_latency_cycles %0.2f", real'(skip_worst));
    if (skip_lf_rate != lf_rate || skip_pv_rate != pv_rate || skip_worst != worst)
      report($sformatf("with SKIP set: %0.2f cycles per LF pixel, %0.2f per preview sample, preview latency %0d; without: %0.2f, %0.2f, %0d",
                       skip_lf_rate, skip_pv_rate, skip_worst, lf_rate, pv_rate, worst));
    if (skip_late > 0)
      report($sformatf("%0d preview samples of a skipped frame left more than 10 cycles after their window, worst %0d",
                       skip_late, skip_worst));
  endtask

  task automatic run_skip();
    check_reset_registers("after reset");
    apb_write(ADDR_SMOOTH, 32'hFFFF_FFFF);
    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH all ones)");
    apb_write(ADDR_SMOOTH, 32'hFFFF_FFFE);
    apb_expect(ADDR_SMOOTH, 32'h0, 32'hFFFF_FFFF, " (SMOOTH all ones but SKIP)");
    apb_write(ADDR_SMOOTH, 32'h1);
    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH with SKIP alone)");
    shadow_model[CFG_SMOOTH] = 32'h1;

    skip_alternate();
    skip_boundary();
    skip_apb_reset();
    skip_core_reset();
    skip_timing();
  endtask

  // refusal flag

  task automatic read_listed();
    logic [31:0] data;
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, " (CTRL)");
    apb_read(ADDR_STATUS, data);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID)");
    check_shadow("between REFUSED checks");
    apb_expect(ADDR_LF_IN_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_IN_CNT)");
    apb_expect(ADDR_LF_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_OUT_CNT)");
    apb_expect(ADDR_PV_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (PV_OUT_CNT)");
  endtask

  // every kind of refused access sets the flag from clear, and accepted accesses other than
  // CLEAR leave it as it is
  task automatic refused_accesses();
    logic [11:0] unlisted [15] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00C, 12'h011, 12'h01C, 12'h03C,
                                   12'h07C, 12'h08C, 12'h090, 12'h100, 12'h200, 12'h400, 12'h800};
    logic [11:0] read_only [5] = '{ADDR_STATUS, ADDR_ID, ADDR_LF_IN_CNT, ADDR_LF_OUT_CNT, ADDR_PV_OUT_CNT};
    logic [31:0] quiet [3] = '{32'h0, 32'h4, 32'hFFFF_FFFC};
    logic [31:0] data;

    apb_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, " (STATUS after reset)");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after reset)");

    // reads, CTRL writes without START or CLEAR, and configuration writes, with the flag set and clear
    for (int flag = 1; flag >= 0; flag--) begin
      read_listed();
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after reads with REFUSED at %0d", flag));
      foreach (quiet[i]) begin
        apb_write(ADDR_CTRL, quiet[i]);
        expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a CTRL write of %h with REFUSED at %0d", quiet[i], flag));
      end
      for (int i = 0; i < CFG_REGS; i++) begin
        data = CTRL_CLEAR | ((32'h0000_7E5A + 32'(flag * 16'h1111) + 32'(i * 16'h0321)) & cfg_mask(i));
        apb_write(cfg_addr(i), data);
        shadow_model[i] = data & cfg_mask(i);
      end
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after configuration writes with REFUSED at %0d", flag));
      if (flag == 1) begin
        apb_write(ADDR_CTRL, CTRL_CLEAR);
        apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CLEAR)");
      end
    end

    // a refused access sets it, and a second one leaves it set
    foreach (unlisted[i]) begin
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_read(unlisted[i], data, 1'b1);
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a read of %h", unlisted[i]));
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_write(unlisted[i], CTRL_CLEAR, 1'b1);
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of 2 to %h", unlisted[i]));
      apb_write(unlisted[i], CTRL_CLEAR | CTRL_START, 1'b1);
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a second write to %h", unlisted[i]));
    end
    foreach (read_only[i]) begin
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_write(read_only[i], CTRL_CLEAR, 1'b1);
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of 2 to %h", read_only[i]));
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of all ones to %h", read_only[i]));
    end
    read_listed();
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after the refused accesses");
  endtask

  // the reset value after a refused write and after a clear flag, and the configuration with it
  task automatic refused_core_reset();
    for (int i = 0; i < CFG_REGS; i++) begin
      shadow_model[i] = ~cfg_reset(i) & cfg_mask(i);
      apb_write(cfg_addr(i), shadow_model[i]);
    end
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after a refused write to ID");
    core_reset();
    check_reset_registers("after a refused write and a core reset");

    for (int i = 0; i < CFG_REGS; i++) begin
      shadow_model[i] = ~cfg_reset(i) & cfg_mask(i);
      apb_write(cfg_addr(i), shadow_model[i]);
    end
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after CLEAR");
    core_reset();
    check_reset_registers("after a core reset with REFUSED clear");
  endtask

  // START rules on one-pixel frames, the first held after its last sample so that the
  // second START stays pending
  task automatic refused_pending();
    int f = load_case("h1b");
    int g = load_case("h1b");
    int h = load_case("h1b");
    logic [31:0] refused_ctrl [3] = '{CTRL_START, CTRL_START | CTRL_CLEAR, 32'hFFFF_FFFF};
    logic [31:0] data;

    block_outputs_at = last_beat(f);
    lf_in_limit = frame_lf_in_first[h];
    program_changes(f);
    apb_read(12'h00C, data, 1'b1);
    write_start();
    expect_status(32'h0, 32'h0, "after START alone with REFUSED set");
    while (lf_in_next <= last_beat(f)) @(posedge clk);
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    write_start();
    expect_status(STATUS_PENDING, 32'h7, "after START alone with REFUSED clear and the frame before held");
    apb_write(ADDR_CTRL, 32'h0);
    expect_status(STATUS_PENDING, 32'h7, "after a CTRL write of 0 with START pending");

    for (int i = 0; i < CFG_REGS; i++) begin
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
      expect_status(STATUS_PENDING, 32'h7, {"after a ", cfg_name(i), " write refused while START was pending"});
    end
    foreach (refused_ctrl[i]) begin
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      apb_write(ADDR_CTRL, refused_ctrl[i], 1'b1);
      expect_status(STATUS_PENDING, 32'h7, $sformatf("after a CTRL write of %h refused while START was pending", refused_ctrl[i]));
    end
    apb_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(STATUS_PENDING, 32'h7, "after CLEAR with START pending");
    apb_read(12'h00C, data, 1'b1);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_status(STATUS_PENDING, 32'h7, "after a CTRL write of fffffffe with START pending");
    check_shadow("after writes refused while START was pending");

    // one request alone was taken, so the block stays idle after g until h's START
    outputs_blocked = 1'b0;
    wait_start_taken();
    while (pv_next < frame_pv_first[h]) @(posedge clk);
    repeat (200) @(posedge clk);
    expect_status(STATUS_IDLE, 32'h7, "after g, with no START written for h");

    apb_read(12'h00C, data, 1'b1);
    apb_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR);
    expect_status(STATUS_OPEN, 32'h7, "after a CTRL write of 3 with START not pending");
    lf_in_limit = LF_IN_MAX;
    finish_traffic();
  endtask

  // SMOOTH writes stepped a clk cycle at a time over the cycle in which START takes effect, each
  // with the flag clear before it: a refused write sets it and a taken one leaves it clear
  task automatic refused_boundary();
    int p, q, drain, released, lead, offset;
    int refused = 0, taken = 0;
    logic [31:0] rdata, value;
    logic err;

    p = load_case("h1b");
    block_outputs_at = last_beat(p);
    program_changes(p);
    write_start();
    while (lf_in_next <= last_beat(p)) @(posedge clk);
    repeat (100) @(posedge clk);
    released = cycle;
    outputs_blocked = 1'b0;
    while (pv_next < frame_pv_first[p] + frame_pv_count[p]) @(posedge clk);
    drain = pv_out_at[pv_next - 1] - released;
    lead = pclk_cycles_in(drain + 100);

    p = load_case("h1b");
    block_outputs_at = last_beat(p);
    write_start();
    for (int step = 0; step < EDGE_STEPS; step++) begin
      wait_start_taken();
      while (lf_in_next <= last_beat(p)) @(posedge clk);
      q = load_case("h1b");
      block_outputs_at = (step < EDGE_STEPS - 1) ? last_beat(q) : -1;
      write_start();
      apb_write(ADDR_CTRL, CTRL_CLEAR);
      expect_status(STATUS_PENDING, 32'h7, "with a START written, REFUSED cleared and the outputs held");
      value = ~shadow_model[CFG_SMOOTH] & 32'h1;

      @(negedge pclk);
      offset = clk_cycles_of(lead) + EDGE_WINDOW - drain - step;
      fork
        begin
          repeat (lead) @(negedge pclk);
          apb_transfer(1'b1, ADDR_SMOOTH, value, rdata, err);
        end
        begin
          repeat (offset) @(posedge clk);
          outputs_blocked = 1'b0;
        end
      join
      if (err === 1'b1) refused++;
      else begin
        taken++;
        shadow_model[CFG_SMOOTH] = value;
      end
      expect_status(32'h0, 32'h0, $sformatf("after a SMOOTH write %0s with the outputs released %0d cycles before it",
                                            err === 1'b1 ? "refused" : "taken", clk_cycles_of(lead) - offset));
      apb_expect(ADDR_SMOOTH, shadow_model[CFG_SMOOTH], 32'hFFFF_FFFF,
                 $sformatf(" (SMOOTH after a write %0s with the outputs released %0d cycles before it)",
                           err === 1'b1 ? "refused" : "taken", clk_cycles_of(lead) - offset));
      p = q;
    end
    finish_traffic();
    $display("SMOOTH writes around START with REFUSED clear: %0d refused, %0d taken", refused, taken);
    if (refused == 0 || taken == 0)
      report("the SMOOTH writes did not straddle the cycle in which START takes effect");
  endtask

  // presetn in the setup phase (cut 1), the access phase or after pready of a STATUS read or
  // a CLEAR write, with the flag set or clear before it
  int cut_counts [2][3];
  int cut_cleared = 0;

  task automatic refused_apb_cut(bit write, int cut, bit flag);
    logic [31:0] rdata, status, want;
    logic err;
    bit done = 1'b0;
    bit prior;
    int phase;
    string what;

    if (flag) apb_read(12'h00C, rdata, 1'b1);
    else apb_write(ADDR_CTRL, CTRL_CLEAR);
    prior = refused_model;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = write ? ADDR_CTRL : ADDR_STATUS;
    apb_pwdata = write ? CTRL_CLEAR : 32'h0;
    for (int i = 0; i < cut && !done; i++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        rdata = apb_prdata;
        err = apb_pslverr;
      end
    end
    if (done) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    phase = done ? 2 : (cut > 1) ? 1 : 0;
    cut_counts[write][phase]++;
    what = $sformatf("%s %s, cut after %0d pclk cycles with REFUSED at %0d", write ? "CLEAR write" : "STATUS read",
                     phase == 0 ? "in its setup phase" : phase == 1 ? "in its access phase" : "after pready", cut, prior);
    apb_reset();
    apb_read(ADDR_STATUS, status);

    if (done && err !== 1'b0) report({"pslverr on a ", what});
    if (done && !write && rdata !== (STATUS_IDLE | (prior ? STATUS_REFUSED : 32'h0)))
      report($sformatf("%s: read returned %h", what, rdata));
    want = STATUS_IDLE | ((write && phase == 2) || !prior ? 32'h0 : STATUS_REFUSED);
    if (write && phase == 1 && prior) begin
      if (status !== STATUS_IDLE && status !== STATUS_RESET)
        report($sformatf("STATUS %h after a %s, expected %h or %h", status, what, STATUS_IDLE, STATUS_RESET));
      if (status === STATUS_IDLE) cut_cleared++;
    end else if (status !== want) begin
      report($sformatf("STATUS %h after a %s, expected %h", status, what, want));
    end
    refused_model = status[4];
  endtask

  task automatic refused_apb_resets();
    logic [31:0] data;
    for (int write = 0; write < 2; write++)
      for (int cut = 1; cut <= 12; cut++)
        for (int flag = 0; flag < 2; flag++)
          refused_apb_cut(1'(write), cut, 1'(flag));
    $display("APB resets: STATUS reads cut in setup %0d, in access %0d, after pready %0d; CLEAR writes %0d, %0d, %0d, %0d of the %0d cut in access with REFUSED set cleared it",
             cut_counts[0][0], cut_counts[0][1], cut_counts[0][2], cut_counts[1][0], cut_counts[1][1], cut_counts[1][2],
             cut_cleared, cut_counts[1][1] / 2);
    for (int write = 0; write < 2; write++)
      if (cut_counts[write][1] == 0 || cut_counts[write][2] == 0)
        report($sformatf("the APB resets missed the access phase or the end of a %s", write ? "write" : "read"));

    // an APB reset alone
    for (int flag = 0; flag < 2; flag++) begin
      if (flag) apb_read(12'h00C, data, 1'b1);
      else apb_write(ADDR_CTRL, CTRL_CLEAR);
      @(negedge pclk);
      apb_reset();
      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after an APB reset alone with REFUSED at %0d", flag));
    end
  endtask

  // a CLEAR write or a STATUS read over the end of a core reset, with the flag clear before
  // the reset
  int edge_counts [2][4];

  task automatic refused_reset_step(int offset, bit write);
    logic [31:0] rdata, status;
    logic err;
    real fall_ns, setup_ns, done_ns;
    bit strict, idle_core;
    string what;

    apb_write(ADDR_CTRL, CTRL_CLEAR);
    @(negedge pclk);
    fork
      begin
        repeat (5) @(negedge pclk);
        apb_transfer(write, write ? ADDR_CTRL : ADDR_STATUS, write ? CTRL_CLEAR : 32'h0, rdata, err);
        setup_ns = apb_setup_ns;
        done_ns = apb_done_ns;
      end
      begin
        repeat (25 + offset) @(posedge clk);
        reset_request = RESET_CYCLES;
      end
    join
    core_reset_wait();
    repeat (10) @(posedge clk);
    fall_ns = reset_fall_ns;
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
    apb_read(ADDR_STATUS, status);

    // an access begun inside the reset that ended normally was carried out after it
    strict = setup_ns >= fall_ns + RESET_GRACE * period_ns;
    idle_core = fall_ns > done_ns;
    what = $sformatf("%s over the end of a core reset (offset %0d)", write ? "CLEAR write" : "STATUS read", offset);
    if (err === 1'b1) begin
      edge_counts[write][0]++;
      if (!write && rdata !== 32'h0) report($sformatf("%s ended with pslverr and prdata %h", what, rdata));
      if (status !== STATUS_RESET) report($sformatf("STATUS %h after a %s that ended with pslverr", status, what));
    end else if (idle_core) begin
      edge_counts[write][1]++;
      if (!write && rdata !== STATUS_IDLE) report($sformatf("%s ended before the reset but returned %h", what, rdata));
      if (status !== STATUS_RESET) report($sformatf("STATUS %h after a %s that ended before the reset", status, what));
    end else begin
      edge_counts[write][strict ? 2 : 3]++;
      if (strict && !write && rdata !== STATUS_RESET)
        report($sformatf("%s ended normally but returned %h, expected %h", what, rdata, STATUS_RESET));
      if (!write && rdata !== STATUS_IDLE && rdata !== STATUS_RESET)
        report($sformatf("%s returned %h", what, rdata));
      if (strict && write && status !== STATUS_IDLE)
        report($sformatf("STATUS %h after a %s that ended normally, expected %h", status, what, STATUS_IDLE));
      if (!write && status !== STATUS_RESET)
        report($sformatf("STATUS %h after a %s", status, what));
      if (status !== STATUS_IDLE && status !== STATUS_RESET)
        report($sformatf("STATUS %h after a %s", status, what));
    end
    refused_model = status[4];
  endtask

  task automatic refused_reset_end();
    for (int phase = 0; phase < 2; phase++) begin
      pclk_shift_ns = 0.5;
      repeat (2) @(negedge pclk);
      for (int offset = -24; offset <= 6; offset++) begin
        refused_reset_step(offset, 1'b1);
        refused_reset_step(offset, 1'b0);
      end
    end
    $display("core resets: CLEAR writes %0d refused, %0d ended before the reset, %0d begun in it and ended normally, %0d other; STATUS reads %0d, %0d, %0d, %0d",
             edge_counts[1][0], edge_counts[1][1], edge_counts[1][2], edge_counts[1][3],
             edge_counts[0][0], edge_counts[0][1], edge_counts[0][2], edge_counts[0][3]);
    for (int write = 0; write < 2; write++)
      if (edge_counts[write][0] == 0 || edge_counts[write][2] == 0)
        report($sformatf("the core resets did not straddle a %s", write ? "write" : "read"));
  endtask

  task automatic run_refused();
    refused_accesses();
    refused_core_reset();
    refused_pending();
    refused_boundary();
    refused_apb_resets();
    refused_reset_end();
  endtask

  // main

  function automatic real test_limit_ns(string name);
    case (name)
      "workload":     return 400000.0;
      "quarter":      return 300000.0;
      "idle":         return 60000.0;
      "backpressure": return 600000.0;
      "widths":       return 200000.0;
      "groups":       return 300000.0;
      "frames":       return 50000.0;
      "apb":          return 50000.0;
      "resets":       return 300000.0;
      "tiles":        return 300000.0;
      "rows":         return 100000.0;
      "skip":         return 600000.0;
      "refused":      return 200000.0;
      default:        return 0.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      "quarter":      run_quarter();
      "idle":         run_idle();
      "backpressure": run_backpressure();
      "widths":       run_widths();
      "groups":       run_groups();
      "frames":       run_frames_case();
      "apb":          run_apb();
      "resets":       run_resets();
      "tiles":        run_tiles();
      "rows":         run_rows();
      "skip":         run_skip();
      "refused":      run_refused();
      default:        fatal({"unknown test ", name});
    endcase
  endtask

  // both resets at their minimum lengths between the tests of one run, and the stimulus and
  // case store as at the start
  task automatic restart_tests();
    @(negedge pclk);
    fork
      core_reset_request(RESET_CYCLES);
      apb_reset();
    join
    core_reset_wait();
    clear_cases();
    lf_in_enable = 1'b1;
    tf_in_enable = 1'b1;
    lf_in_limit = LF_IN_MAX;
    lf_in_spacing = 0;
    lf_in_earliest = 0;
    tf_hold_map = -1;
    tf_hold_cycles = 0;
    tf_release_at = 0;
    block_outputs_at = -1;
    outputs_blocked = 1'b0;
    lf_out_block_at = -1;
    lf_out_block_cycles = 0;
    lf_out_blocked_until = 0;
    lf_out_hold_at = -1;
    lf_out_held = 1'b0;
    for (int ch = 0; ch < 4; ch++) set_flow(ch, FLOW_FULL);
    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
  endtask

  initial begin
    string tests [$];
    int from = 0;

    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("cases=%s", case_dir));

    // one run may chain several tests, as in +test=frames,apb
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    watchdog_ns = 0.0;
    foreach (tests[i]) begin
      if (test_limit_ns(tests[i]) == 0.0) begin
        $display("ERROR unknown test %s", tests[i]);
        $display("BENCH FAIL");
        $finish;
      end
      watchdog_ns += test_limit_ns(tests[i]);
    end

    fork
      run_clk();
      run_pclk();
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: %s still running after %0.0f ns (lf_in %0d/%0d, tf_in %0d/%0d, lf_out %0d/%0d, pv_out %0d/%0d)",
                        test_name, watchdog_ns, lf_in_next, lf_in_total, tf_next, tf_total, lf_out_next, lf_out_total,
                        pv_next, pv_total));
      end
    join_none

    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    core_reset_wait();

    foreach (tests[i]) begin
      if (i > 0) restart_tests();
      run_test(tests[i]);
    end
    end_run();
  end

endmodule
