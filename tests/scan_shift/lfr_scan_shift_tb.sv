`timescale 1ns / 1ps

module lfr_scan_shift_tb;

  // shift clocks, 100 MHz each with an arbitrary phase between them
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #3.3;
    forever #5 pclk = !pclk;
  end

  // functional inputs idle, resets inactive
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        lf_in_valid = 1'b0;
  logic [47:0] lf_in_data = '0;
  logic [7:0]  lf_in_flags = '0;
  logic        tf_in_valid = 1'b0;
  logic [31:0] tf_in_data = '0;
  logic        lf_out_ready = 1'b0;
  logic        pv_out_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_en = 1'b1;
  logic [14:0] scan_in_clk;
  logic        scan_in_pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        lf_in_ready;
  logic        tf_in_ready;
  logic        lf_out_valid;
  logic [47:0] lf_out_data;
  logic [15:0] lf_out_tile;
  logic [3:0]  lf_out_flags;
  logic        pv_out_valid;
  logic [15:0] pv_out_data;
  logic [1:0]  pv_out_chan;
  logic [1:0]  pv_out_phase;
  logic [3:0]  pv_out_flags;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  assign scan_in = {scan_in_pclk, scan_in_clk};

  lfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .lf_in_valid(lf_in_valid),
    .lf_in_ready(lf_in_ready),
    .lf_in_data(lf_in_data),
    .lf_in_flags(lf_in_flags),
    .tf_in_valid(tf_in_valid),
    .tf_in_ready(tf_in_ready),
    .tf_in_data(tf_in_data),
    .lf_out_valid(lf_out_valid),
    .lf_out_ready(lf_out_ready),
    .lf_out_data(lf_out_data),
    .lf_out_tile(lf_out_tile),
    .lf_out_flags(lf_out_flags),
    .pv_out_valid(pv_out_valid),
    .pv_out_ready(pv_out_ready),
    .pv_out_data(pv_out_data),
    .pv_out_chan(pv_out_chan),
    .pv_out_phase(pv_out_phase),
    .pv_out_flags(pv_out_flags),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int seed = 1;
  int clk_count = 0;
  int pclk_count = 0;

  // A new bit goes in at every falling edge, and scan_out is logged at the
  // same moment, so a chain of n flops shows its input n lines later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN-SHIFT FAIL: no +cycles given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    scan_in_clk = 15'($random(seed));
    scan_in_pclk = 1'($random(seed));
    #0.1;
    $display("clk %0d %b %b", clk_count++, scan_in, scan_out);
    $display("pclk %0d %b %b", pclk_count++, scan_in, scan_out);
  end

  // simulators differ on whether the initial value of a clock is an edge
  always @(negedge clk) if ($realtime > 0) begin
    scan_in_clk = 15'($random(seed));
    #0.1;
    $display("clk %0d %b %b", clk_count, scan_in, scan_out);
    clk_count++;
    if (clk_count > cycles) begin
      $display("SCAN-SHIFT DONE: %0d clk cycles", clk_count);
      $finish;
    end
  end

  always @(negedge pclk) if ($realtime > 0) begin
    scan_in_pclk = 1'($random(seed));
    #0.1;
    $display("pclk %0d %b %b", pclk_count, scan_in, scan_out);
    pclk_count++;
  end

endmodule
