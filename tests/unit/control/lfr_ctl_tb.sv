`timescale 1ns / 1ps

module lfr_ctl_tb;

  localparam logic [31:0] BLOCK_ID = 32'h4C465203;
  localparam int CONFIG_REGS = 23;
  localparam int IN_DONE = 0;
  localparam int LF_DONE = 1;
  localparam int PV_DONE = 2;
  localparam int LF_IN = 3;
  localparam int LF_OUT = 4;

  // clocks, pclk drifts slowly against clk to sweep the crossing phases
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_half = 2.5065;

  always #0.5 clk = !clk;

  initial begin
    #0.31;
    forever #(pclk_half) pclk = !pclk;
  end

  // stimulus
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        frame_in_done = 1'b0;
  logic        lf_frame_done = 1'b0;
  logic        pv_frame_done = 1'b0;
  logic        map_complete = 1'b0;
  logic        lf_in_fire = 1'b0;
  logic        lf_out_fire = 1'b0;
  logic        pv_out_fire = 1'b0;

  // design
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         rst_front;
  logic         rst_ahead_front;
  logic         rst_upsample;
  logic         rst_ahead_upsample;
  logic         rst_lf_out;
  logic         rst_ahead_lf_out;
  logic         rst_regs;
  logic         rst_ahead_regs;
  logic         rst_bridge;
  logic         prst;
  logic         acc_valid;
  logic         acc_write;
  logic [11:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;
  logic         acc_err;
  logic [47:0]  cfg_dq;
  logic [47:0]  cfg_inv;
  logic [31:0]  cfg_cfl;
  logic [179:0] cfg_upw;
  logic         frame_open;

  lfr_reset_dist u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .rst_port(),
    .rst_port_east(),
    .rst_front(rst_front),
    .rst_ahead_front(rst_ahead_front),
    .rst_upsample(rst_upsample),
    .rst_ahead_upsample(rst_ahead_upsample),
    .rst_lf_out(rst_lf_out),
    .rst_ahead_lf_out(rst_ahead_lf_out),
    .rst_regs(rst_regs),
    .rst_ahead_regs(rst_ahead_regs),
    .rst_bridge(rst_bridge),
    .prst(prst)
  );

  lfr_apb_bridge u_bridge (
    .pclk(pclk),
    .prst(prst),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .clk(clk),
    .rst(rst_bridge),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err)
  );

  lfr_regs u_regs (
    .clk(clk),
    .rst(rst_regs),
    .rst_ahead(rst_ahead_regs),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err),
    .frame_in_done(frame_in_done),
    .lf_frame_done(lf_frame_done),
    .pv_frame_done(pv_frame_done),
    .map_complete(map_complete),
    .lf_in_fire(lf_in_fire),
    .lf_out_fire(lf_out_fire),
    .pv_out_fire(pv_out_fire),
    .cfg_dq(cfg_dq),
    .cfg_inv(cfg_inv),
    .cfg_cfl(cfg_cfl),
    .cfg_upw(cfg_upw),
    .frame_open(frame_open)
  );

  // sram wrappers
  logic        small_ce = 1'b0;
  logic        small_we = 1'b0;
  logic [6:0]  small_addr = '0;
  logic [63:0] small_wdata = '0;
  logic [63:0] small_rdata;
  logic        large_ce = 1'b0;
  logic        large_we = 1'b0;
  logic [7:0]  large_addr = '0;
  logic [63:0] large_wdata = '0;
  logic [63:0] large_rdata;
  logic [63:0] macro_forced;

  lfr_sram_128x64 u_small (
    .clk(clk),
    .scan_en(1'b0),
    .ce(small_ce),
    .we(small_we),
    .addr(small_addr),
    .wdata(small_wdata),
    .rdata(small_rdata)
  );

  lfr_sram_256x64 u_large (
    .clk(clk),
    .scan_en(1'b0),
    .ce(large_ce),
    .we(large_we),
    .addr(large_addr),
    .wdata(large_wdata),
    .rdata(large_rdata)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  int accesses = 0;
  int go_pulses = 0;
  int strobes = 0;
  longint pending_rise = -1;
  longint open_rise = -1;
  logic pending_seen = 1'b0;
  logic open_seen = 1'b0;

  // expected STATUS.REFUSED
  logic refused_model = 1'b1;

  always @(negedge rst_n)
    refused_model = 1'b1;

  // the testbench drives and samples at falling edges, so that no stimulus
  // races the rising edge in any simulator
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (acc_valid === 1'b1)
      accesses <= accesses + 1;
    if (u_regs.go === 1'b1)
      go_pulses <= go_pulses + 1;
    if (|u_regs.config_strobe === 1'b1)
      strobes <= strobes + 1;
    pending_seen <= u_regs.pending;
    open_seen <= frame_open;
    if (u_regs.pending === 1'b1 && pending_seen === 1'b0)
      pending_rise <= cycle;
    if (frame_open === 1'b1 && open_seen === 1'b0)
      open_rise <= cycle;
  end

  task automatic check(input logic ok, input string what);
    checks++;
    if (ok !== 1'b1) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // register map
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

  function automatic logic [31:0] config_mask(input int index);
    return (index < 8) ? 32'h0000FFFF : 32'h00000FFF;
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    logic [31:0] upw [15];
    upw = '{32'hFDD, 32'hFB9, 32'hFAE, 32'hFC4, 32'hFF3, 32'h121, 32'h250, 32'h006,
            32'hFDF, 32'h488, 32'h04D, 32'hFD7, 32'hFC0, 32'hFE8, 32'hFFC};
    if (index < 3)
      return 32'h4000;
    else if (index < 6)
      return 32'h0100;
    else if (index == 6)
      return 32'h0000;
    else if (index == 7)
      return 32'h4000;
    else
      return upw[index - 8];
  endfunction

  function automatic logic [15:0] active_value(input int index);
    if (index < 3)
      return cfg_dq[16*index +: 16];
    else if (index < 6)
      return cfg_inv[16*(index-3) +: 16];
    else if (index < 8)
      return cfg_cfl[16*(index-6) +: 16];
    else
      return {4'h0, cfg_upw[12*(index-8) +: 12]};
  endfunction

  // apb master
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    int waited;
    logic seen_ready;
    waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(negedge pclk);
      seen_ready = pready;
      rdata = prdata;
      err = pslverr;
      waited++;
    end while (seen_ready !== 1'b1 && presetn !== 1'b0 && waited < 400);
    check(waited < 400, $sformatf("apb access to %h timed out", addr));
    if (err === 1'b1)
      refused_model = 1'b1;
    else if (write && addr == 12'h000 && wdata[1])
      refused_model = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    apb(1'b1, addr, wdata, rdata, err);
    check(err === expect_err, $sformatf("write %h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    apb(1'b0, addr, 32'h0, rdata, err);
    check(err === expect_err, $sformatf("read %h: pslverr %b, expected %b", addr, err, expect_err));
    check(rdata === expected, $sformatf("read %h: %h, expected %h", addr, rdata, expected));
  endtask

  // accesses back to back, with the next setup phase in the cycle after pready
  task automatic apb_burst(input int count, input logic [11:0] addr, output int bad);
    int waited;
    logic seen_ready;
    logic seen_ok;
    bad = 0;
    @(negedge pclk);
    for (int index = 0; index < count; index++) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = addr;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      do begin
        @(negedge pclk);
        seen_ready = pready;
        seen_ok = (pslverr === 1'b0 && prdata === BLOCK_ID);
        waited++;
      end while (seen_ready !== 1'b1 && waited < 400);
      if (pslverr === 1'b1)
        refused_model = 1'b1;
      if (waited >= 400 || !seen_ok)
        bad++;
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic pulse(input int which);
    @(negedge clk);
    case (which)
      0: frame_in_done = 1'b1;
      1: lf_frame_done = 1'b1;
      2: pv_frame_done = 1'b1;
      3: lf_in_fire = 1'b1;
      default: lf_out_fire = 1'b1;
    endcase
    @(negedge clk);
    frame_in_done = 1'b0;
    lf_frame_done = 1'b0;
    pv_frame_done = 1'b0;
    lf_in_fire = 1'b0;
    lf_out_fire = 1'b0;
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  function automatic logic [31:0] with_refused(input logic [31:0] status);
    return status | {27'h0, refused_model, 4'h0};
  endfunction

  task automatic read_status(output logic [31:0] status);
    logic err;
    apb(1'b0, 12'h004, 32'h0, status, err);
    check(err === 1'b0, "STATUS read refused");
  endtask

  // checks of the whole register file against the expected shadow set
  logic [31:0] shadow_model [CONFIG_REGS];
  logic [15:0] active_model [CONFIG_REGS];

  task automatic check_shadow(input string when);
    logic [31:0] rdata;
    logic err;
    for (int index = 0; index < CONFIG_REGS; index++) begin
      apb(1'b0, config_addr(index), 32'h0, rdata, err);
      check(err === 1'b0 && rdata === shadow_model[index],
            $sformatf("%s: shadow %0d reads %h, pslverr %b, expected %h", when, index, rdata, err, shadow_model[index]));
    end
  endtask

  task automatic check_active(input string when);
    for (int index = 0; index < CONFIG_REGS; index++)
      check(active_value(index) === active_model[index],
            $sformatf("%s: active %0d is %h, expected %h", when, index, active_value(index), active_model[index]));
  endtask

  task automatic model_reset();
    for (int index = 0; index < CONFIG_REGS; index++) begin
      shadow_model[index] = config_reset(index);
      active_model[index] = 16'(config_reset(index));
    end
  endtask

  task automatic model_start();
    for (int index = 0; index < CONFIG_REGS; index++)
      active_model[index] = 16'(shadow_model[index]);
  endtask

  // finish the open frame and drain it
  task automatic drain_frame();
    pulse(IN_DONE);
    pulse(LF_DONE);
    pulse(PV_DONE);
    settle();
  endtask

  // tests
  task automatic test_reset_values();
    $display("test reset_values");
    apb_read(12'h000, 32'h0, 1'b0);
    apb_read(12'h004, with_refused(32'h1), 1'b0);
    apb_read(12'h008, BLOCK_ID, 1'b0);
    apb_read(12'h080, 32'h0, 1'b0);
    apb_read(12'h084, 32'h0, 1'b0);
    apb_read(12'h088, 32'h0, 1'b0);
    model_reset();
    check_shadow("reset");
    check_active("reset");
    check(frame_open === 1'b0, "frame_open after reset");
  endtask

  task automatic test_readwrite();
    logic [31:0] value;
    $display("test readwrite");
    for (int index = 0; index < CONFIG_REGS; index++) begin
      value = $urandom;
      apb_write(config_addr(index), value, 1'b0);
      shadow_model[index] = value & config_mask(index);
    end
    check_shadow("after writes");
    check_active("shadow writes leave the active set");
  endtask

  task automatic test_refused();
    logic [11:0] unmapped [12];
    int base;
    $display("test refused");
    unmapped = '{12'h00C, 12'h011, 12'h006, 12'h01C, 12'h02C, 12'h039,
                 12'h03C, 12'h07C, 12'h08C, 12'h090, 12'h100, 12'hFFC};
    foreach (unmapped[index]) begin
      base = accesses;
      apb_read(unmapped[index], 32'h0, 1'b1);
      apb_write(unmapped[index], 32'hFFFFFFFF, 1'b1);
      check(accesses == base + 2, "refused accesses reach the register file once each");
    end
    apb_write(12'h004, 32'hFFFFFFFF, 1'b1);
    apb_write(12'h008, 32'h0, 1'b1);
    apb_write(12'h080, 32'h5, 1'b1);
    apb_write(12'h084, 32'h5, 1'b1);
    apb_write(12'h088, 32'h5, 1'b1);
    apb_read(12'h004, with_refused(32'h1), 1'b0);
    apb_read(12'h008, BLOCK_ID, 1'b0);
    apb_read(12'h080, 32'h0, 1'b0);
    apb_read(12'h084, 32'h0, 1'b0);
    apb_read(12'h088, 32'h0, 1'b0);
    apb_write(12'h000, 32'hFFFFFFFE, 1'b0);
    apb_read(12'h004, with_refused(32'h1), 1'b0);
    check(go_pulses == 0, "a CTRL write without START starts nothing");
    check_shadow("after refused writes");
  endtask

  task automatic test_start();
    logic [31:0] value;
    logic [31:0] status;
    int base;
    $display("test start");

    // start from idle
    base = go_pulses;
    apb_write(12'h000, 32'h1, 1'b0);
    model_start();
    read_status(status);
    check(status === with_refused(32'h4), $sformatf("STATUS after START from idle is %h", status));
    check(go_pulses == base + 1, "START from idle takes effect once");
    check_active("START from idle");

    // shadow writes while the frame is open
    for (int index = 0; index < CONFIG_REGS; index += 3) begin
      value = $urandom;
      apb_write(config_addr(index), value, 1'b0);
      shadow_model[index] = value & config_mask(index);
    end
    check_active("shadow writes during a frame");

    // second START waits for the frame
    apb_write(12'h000, 32'h1, 1'b0);
    read_status(status);
    check(status === with_refused(32'h6), $sformatf("STATUS with START pending and frame open is %h", status));
    for (int index = 0; index < CONFIG_REGS; index += 2)
      apb_write(config_addr(index), 32'h00005A5A, 1'b1);
    apb_write(12'h000, 32'h1, 1'b1);
    apb_write(12'h000, 32'h0, 1'b0);
    check_shadow("writes refused while pending");
    check_active("pending START");

    pulse(IN_DONE);
    settle();
    read_status(status);
    check(status === with_refused(32'h2), $sformatf("STATUS with frame in flight is %h", status));
    check(frame_open === 1'b0, "frame_open falls with frame_in_done");
    pulse(LF_DONE);
    settle();
    read_status(status);
    check(status === with_refused(32'h2), $sformatf("STATUS with preview in flight is %h", status));
    check_active("half drained");
    check(go_pulses == base + 1, "no START base both outputs finish");
    pulse(PV_DONE);
    settle();
    model_start();
    read_status(status);
    check(status === with_refused(32'h4), $sformatf("STATUS after the drain is %h", status));
    check(go_pulses == base + 2, "pending START takes effect once");
    check_active("pending START after drain");

    // the other order of the two outputs
    apb_write(12'h000, 32'h1, 1'b0);
    pulse(IN_DONE);
    pulse(PV_DONE);
    settle();
    check(go_pulses == base + 2, "no START with the LF output busy");
    pulse(LF_DONE);
    settle();
    model_start();
    check(go_pulses == base + 3, "START after LF output finishes");
    check_active("second order");
    drain_frame();
    read_status(status);
    check(status === with_refused(32'h1), $sformatf("STATUS after the last frame is %h", status));
  endtask

  // START strobe against the last done pulse, at every offset
  task automatic test_collision();
    logic [31:0] status;
    int base;
    longint drain;
    longint strobe;
    $display("test collision");
    for (int offset = -1; offset <= 5; offset++) begin
      apb_write(12'h000, 32'h1, 1'b0);
      settle();
      pulse(IN_DONE);
      pulse(LF_DONE);
      settle();
      base = go_pulses;
      fork
        apb_write(12'h000, 32'h1, 1'b0);
        begin
          do
            @(negedge clk);
          while (acc_valid !== 1'b1);
          strobe = cycle;
          if (offset > 0)
            repeat (offset) @(negedge clk);
          pv_frame_done = 1'b1;
          drain = cycle + 1;
          @(negedge clk);
          pv_frame_done = 1'b0;
        end
      join
      settle();
      check(go_pulses == base + 1, $sformatf("offset %0d: START took effect %0d times", offset, go_pulses - base));
      check(open_rise == ((pending_rise > drain) ? pending_rise : drain) + 1,
            $sformatf("offset %0d: pending at %0d, drain at %0d, open at %0d", offset, pending_rise, drain, open_rise));
      read_status(status);
      check(status === with_refused(32'h4), $sformatf("offset %0d: STATUS %h", offset, status));
      drain_frame();
    end
    check(strobe > 0, "collision sweep ran");
  endtask

  task automatic expect_flag(input logic [31:0] expected, input string when);
    check(refused_model === expected[4], $sformatf("%s: REFUSED model at %b", when, refused_model));
    apb_read(12'h004, expected, 1'b0);
  endtask

  // STATUS.REFUSED from a core reset through CLEAR and refused CTRL writes
  task automatic test_refused_flag();
    $display("test refused_flag");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    settle();
    model_reset();

    // reset value, and reads leave it in either state
    expect_flag(32'h11, "after core reset");
    expect_flag(32'h11, "second read");
    apb_write(12'h000, 32'h2, 1'b0);
    expect_flag(32'h01, "after CLEAR");
    expect_flag(32'h01, "second read after CLEAR");
    apb_write(12'h008, 32'h0, 1'b1);
    expect_flag(32'h11, "after a refused write to ID");
    expect_flag(32'h11, "second read after the refused write");

    // START with CLEAR while START is pending is refused, so the flag stays set
    apb_write(12'h000, 32'h1, 1'b0);
    model_start();
    expect_flag(32'h14, "after START from idle");
    apb_write(12'h000, 32'h1, 1'b0);
    expect_flag(32'h16, "with START pending");
    apb_write(12'h000, 32'h3, 1'b1);
    expect_flag(32'h16, "after START with CLEAR refused, flag set before");
    apb_write(12'h000, 32'h2, 1'b0);
    expect_flag(32'h06, "after CLEAR with START pending");
    apb_write(12'h000, 32'h3, 1'b1);
    expect_flag(32'h16, "after START with CLEAR refused, flag clear before");

    drain_frame();
    model_start();
    expect_flag(32'h14, "after the pending START");
    check_active("pending START with REFUSED set");
    drain_frame();
    expect_flag(32'h11, "after the last frame");
  endtask

  task automatic test_counters();
    $display("test counters");
    for (int index = 0; index < 37; index++)
      pulse(LF_IN);
    for (int index = 0; index < 5; index++)
      pulse(LF_OUT);
    @(negedge clk);
    pv_out_fire = 1'b1;
    repeat (300) @(negedge clk);
    pv_out_fire = 1'b0;
    settle();
    apb_read(12'h080, 32'd37, 1'b0);
    apb_read(12'h084, 32'd5, 1'b0);
    apb_read(12'h088, 32'd300, 1'b0);
    map_complete = 1'b1;
    settle();
    apb_read(12'h004, with_refused(32'h9), 1'b0);
    map_complete = 1'b0;
    settle();
    apb_read(12'h004, with_refused(32'h1), 1'b0);
  endtask

  task automatic test_back_to_back();
    int base;
    int bad;
    $display("test back_to_back");
    base = accesses;
    apb_burst(20, 12'h008, bad);
    check(bad == 0, $sformatf("%0d of 20 back-to-back reads failed", bad));
    check(accesses == base + 20, $sformatf("20 back-to-back reads made %0d accesses", accesses - base));
  endtask

  // the core half answers alone while the core is in reset
  task automatic test_core_reset_answer();
    logic [31:0] rdata;
    logic err;
    int base;
    $display("test core_reset_answer");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    base = accesses;
    for (int index = 0; index < 4; index++) begin
      apb(1'b1, config_addr(index), 32'h1234, rdata, err);
      check(err === 1'b1 && rdata === 32'h0, "write during core reset answers pslverr");
      apb(1'b0, 12'h008, 32'h0, rdata, err);
      check(err === 1'b1 && rdata === 32'h0, "read during core reset answers pslverr and 0");
    end
    check(accesses == base, "no access reaches the register file during core reset");
    rst_n = 1'b1;
    settle();
    model_reset();
    check_shadow("after core reset");
    check_active("after core reset");
    apb_read(12'h004, with_refused(32'h1), 1'b0);
  endtask

  // an access across the end of a core reset is refused or carried out as a whole
  task automatic test_core_reset_edge();
    logic [31:0] rdata;
    logic err;
    logic [31:0] value;
    int base;
    int refused;
    int carried;
    $display("test core_reset_edge");
    refused = 0;
    carried = 0;
    for (int offset = 0; offset < 60; offset++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      value = 32'h1000 + 32'(offset);
      base = accesses;
      fork
        apb(1'b1, 12'h014, value, rdata, err);
        begin
          #(offset * 0.5 + 0.25);
          rst_n = 1'b1;
        end
      join
      settle();
      if (err === 1'b1) begin
        refused++;
        check(accesses == base, $sformatf("offset %0d: refused write reached the register file", offset));
        apb_read(12'h014, 32'h4000, 1'b0);
      end else begin
        carried++;
        check(accesses == base + 1, $sformatf("offset %0d: write reached the register file %0d times", offset, accesses - base));
        apb_read(12'h014, value, 1'b0);
      end
    end
    check(refused > 0 && carried > 0, $sformatf("sweep saw %0d refused and %0d carried out", refused, carried));
    model_reset();
  endtask

  // a write across the start of a core reset ends normally only if the
  // register file took it
  task automatic test_core_reset_start();
    logic [31:0] rdata;
    logic err;
    int base;
    int refused;
    int taken;
    $display("test core_reset_start");
    refused = 0;
    taken = 0;
    for (int offset = 0; offset < 80; offset++) begin
      base = strobes;
      fork
        apb(1'b1, 12'h010, 32'h3000 + 32'(offset), rdata, err);
        begin
          #(offset * 0.5 + 0.25);
          rst_n = 1'b0;
        end
      join
      settle();
      if (err === 1'b1)
        refused++;
      else
        taken++;
      check((err === 1'b0) == (strobes == base + 1),
            $sformatf("offset %0d: pslverr %b with %0d write strobes", offset, err, strobes - base));
      @(negedge clk);
      rst_n = 1'b1;
      settle();
    end
    check(refused > 0 && taken > 0, $sformatf("sweep saw %0d refused and %0d taken", refused, taken));
    model_reset();
  endtask

  // an access cut by the APB reset is carried out at most once
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic err;
    logic [31:0] value;
    int base;
    int ran;
    int skipped;
    realtime started;
    realtime normal;
    realtime first;
    int cut;
    $display("test apb_reset");
    started = $realtime;
    apb_read(12'h008, BLOCK_ID, 1'b0);
    normal = $realtime - started;
    ran = 0;
    skipped = 0;
    for (int offset = 0; offset < 48; offset++) begin
      value = 32'h2000 + 32'(offset);
      base = accesses;
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = 12'h018;
      pwdata = value;
      cut = 1 + offset % 8;
      @(negedge pclk);
      if (cut > 1)
        penable = 1'b1;
      if (cut > 1)
        repeat (cut - 1) @(negedge pclk);
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      repeat (4) @(negedge pclk);
      check(pready === 1'b0 && pslverr === 1'b0, "pready and pslverr low in APB reset");
      presetn = 1'b1;
      check(accesses - base <= 1, $sformatf("offset %0d: cut write ran %0d times", offset, accesses - base));
      started = $realtime;
      apb(1'b0, 12'h018, 32'h0, rdata, err);
      first = $realtime - started;
      check(first <= normal + 8.0 + 4 * 2 * pclk_half + 0.01,
            $sformatf("offset %0d: first access after APB reset took %0.1f ns, normal %0.1f ns", offset, first, normal));
      check(err === 1'b0, "read after APB reset refused");
      if (rdata === value)
        ran++;
      else if (rdata === shadow_model[2])
        skipped++;
      else
        check(1'b0, $sformatf("offset %0d: DQ_B reads %h", offset, rdata));
      shadow_model[2] = rdata;
      check(accesses - base == (rdata === value ? 2 : 1), "accesses after APB reset");
    end
    check(ran > 0 && skipped > 0, $sformatf("sweep saw %0d cut writes carried out and %0d dropped", ran, skipped));
  endtask

  // both resets at their minimum lengths, from traffic in flight
  task automatic test_both_resets();
    logic [31:0] rdata;
    logic err;
    $display("test both_resets");
    for (int offset = 0; offset < 24; offset++) begin
      apb_write(12'h000, 32'h1, 1'b0);
      pulse(LF_IN);
      apb_write(12'h000, 32'h1, 1'b0);
      fork
        apb(1'b1, 12'h040, 32'h777, rdata, err);
        begin
          #(offset * 0.7 + 0.13);
          fork
            begin
              @(negedge clk);
              rst_n = 1'b0;
              repeat (16) @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              @(negedge pclk);
              presetn = 1'b0;
              repeat (4) @(negedge pclk);
              presetn = 1'b1;
            end
          join
        end
      join
      settle();
      check(pready === 1'b0 && pslverr === 1'b0, "APB reply idle after both resets");
      check(frame_open === 1'b0, "frame_open low after both resets");
      model_reset();
      check_active("both resets");
      apb_read(12'h004, with_refused(32'h1), 1'b0);
      apb_read(12'h080, 32'h0, 1'b0);
      check_shadow("both resets");
    end
  endtask

  // sram wrappers: latency, plain writes and hold
  task automatic test_sram();
    logic [63:0] first;
    logic [63:0] second;
    $display("test sram");
    first = {$urandom, $urandom};
    second = {$urandom, $urandom};

    // write twice to one word, once to the next
    @(negedge clk);
    small_ce = 1'b1;
    small_we = 1'b1;
    small_addr = 7'd5;
    small_wdata = first;
    large_ce = 1'b1;
    large_we = 1'b1;
    large_addr = 8'd200;
    large_wdata = first;
    @(negedge clk);
    small_wdata = second;
    large_wdata = second;
    @(negedge clk);
    small_addr = 7'd6;
    small_wdata = ~first;
    large_addr = 8'd201;
    large_wdata = ~first;

    // two reads back to back, data two cycles after each
    @(negedge clk);
    small_we = 1'b0;
    small_addr = 7'd5;
    large_we = 1'b0;
    large_addr = 8'd200;
    @(negedge clk);
    small_addr = 7'd6;
    large_addr = 8'd201;
    check(small_rdata !== second && large_rdata !== second, "read data one cycle early");
    @(negedge clk);
    small_ce = 1'b0;
    large_ce = 1'b0;
    check(small_rdata === second, $sformatf("128x64 write twice: %h, expected %h", small_rdata, second));
    check(large_rdata === second, $sformatf("256x64 write twice: %h, expected %h", large_rdata, second));
    @(negedge clk);
    check(small_rdata === ~first && large_rdata === ~first, "second read");

    // read data holds over a write and idle cycles
    small_ce = 1'b1;
    small_we = 1'b1;
    small_addr = 7'd6;
    small_wdata = '0;
    large_ce = 1'b1;
    large_we = 1'b1;
    large_addr = 8'd201;
    large_wdata = '0;
    @(negedge clk);
    small_ce = 1'b0;
    large_ce = 1'b0;
    repeat (5) begin
      check(small_rdata === ~first && large_rdata === ~first, "read data held over writes and idle cycles");
      @(negedge clk);
    end

    // The kit's macros drive new output data after a write too, where the
    // project's model holds it, so the macro output is forced here.
    small_ce = 1'b1;
    small_we = 1'b1;
    large_ce = 1'b1;
    large_we = 1'b1;
    @(negedge clk);
    small_ce = 1'b0;
    large_ce = 1'b0;
    macro_forced = second;
    force u_small.u_macro.rd_out = macro_forced;
    force u_large.u_macro.rd_out = macro_forced;
    repeat (4) begin
      @(negedge clk);
      check(small_rdata === ~first, $sformatf("128x64 read data taken after a write: %h, expected %h", small_rdata, ~first));
      check(large_rdata === ~first, $sformatf("256x64 read data taken after a write: %h, expected %h", large_rdata, ~first));
    end
    release u_small.u_macro.rd_out;
    release u_large.u_macro.rd_out;
  endtask

  // four-state start: handshake flops must be known after both resets
  task automatic check_known();
    check((^{u_bridge.go, u_bridge.acc_valid, u_bridge.take, u_bridge.ack, u_bridge.abort}) !== 1'bx,
          "core half of the bridge unknown after both resets");
    check((^{u_bridge.req, u_bridge.idle, u_bridge.req_sync, u_bridge.ack_sync}) !== 1'bx,
          "bridge handshake unknown after both resets");
    check((^{pready, pslverr, prdata}) !== 1'bx, "APB reply unknown after both resets");
    check((^{cfg_dq, cfg_inv, cfg_cfl, cfg_upw, frame_open}) !== 1'bx, "register outputs unknown after both resets");
    check((^{u_regs.pending, u_regs.go, u_regs.config_strobe, u_regs.start_strobe}) !== 1'bx, "register control unknown after both resets");
  endtask

  initial begin
    $display("start");
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (2) @(negedge pclk);
    check_known();

    test_reset_values();
    test_readwrite();
    test_refused();
    test_start();
    test_collision();
    test_refused_flag();
    test_counters();
    test_back_to_back();
    test_core_reset_answer();
    test_core_reset_edge();
    test_core_reset_start();
    test_apb_reset();
    test_both_resets();
    test_sram();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("CONTROL UNIT PASS");
    else
      $display("CONTROL UNIT FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("CONTROL UNIT FAIL: watchdog");
    $finish;
  end

endmodule
