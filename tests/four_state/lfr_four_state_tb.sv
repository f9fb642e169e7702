`timescale 1ns / 1ps

module lfr_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int PRESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;
  localparam int APB_TIMEOUT = 100;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] DQ_X = 12'h010;
  localparam logic [31:0] WRITE_VALUE = 32'h0000_1234;

  // clocks, no register is initialised so every flop starts at X
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.4165 clk = !clk;

  initial begin
    #1.37;
    forever #2.5 pclk = !pclk;
  end

  // idle inputs
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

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
  logic [15:0] scan_out;

  lfr dut (.*);

  // control outputs
  localparam int SIGNALS = 11;
  string names [SIGNALS] = '{
    "lf_in_ready", "tf_in_ready", "lf_out_valid", "lf_out_flags", "pv_out_valid",
    "pv_out_flags", "pv_out_chan", "pv_out_phase", "apb_pready", "apb_pslverr", "scan_out"
  };

  function automatic logic [SIGNALS-1:0] unknown();
    return {
      $isunknown(scan_out),
      $isunknown(apb_pslverr),
      $isunknown(apb_pready),
      $isunknown(pv_out_phase),
      $isunknown(pv_out_chan),
      $isunknown(pv_out_flags),
      $isunknown(pv_out_valid),
      $isunknown(lf_out_flags),
      $isunknown(lf_out_valid),
      $isunknown(tf_in_ready),
      $isunknown(lf_in_ready)
    };
  endfunction

  int errors = 0;
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  bit checking = 1'b0;
  int cycle = 0;

  initial
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

  // per-cycle sampling in the middle of each clk cycle
  always @(negedge clk)
    if (checking) begin
      logic [SIGNALS-1:0] seen;
      seen = unknown();
      for (int i = 0; i < SIGNALS; i++)
        if (seen[i]) begin
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      // no START is written, so nothing may be offered or taken on lf_in/lf_out/pv_out
      if (lf_in_ready !== 1'b0 || lf_out_valid !== 1'b0 || pv_out_valid !== 1'b0) begin
        if (errors < 10)
          $display("cycle %0d: lf_in_ready=%b lf_out_valid=%b pv_out_valid=%b, expected 0 before START",
                   cycle, lf_in_ready, lf_out_valid, pv_out_valid);
        errors++;
      end
      cycle++;
    end

  // apb access, setup then access phase, ends on pready
  task automatic apb_access(input logic write, input logic [11:0] address, input string name,
                            input logic [31:0] data, output logic [31:0] rdata,
                            output logic error);
    int waited;
    logic [31:0] unknown_bits;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    for (int i = 0; i < 32; i++)
      unknown_bits[i] = $isunknown(rdata[i]);
    if (waited >= APB_TIMEOUT) begin
      $display("apb %s of %s: no pready within %0d pclk cycles (pready=%b)",
               kind, name, APB_TIMEOUT, apb_pready);
      errors++;
    end else if ($isunknown(apb_pready) || $isunknown(error) || unknown_bits != '0) begin
      $display("apb %s of %s: X or Z, pready=%b pslverr=%b prdata=%b, unknown bits 0x%08h",
               kind, name, apb_pready, error, rdata, unknown_bits);
      errors++;
    end else begin
      $display("apb %s of %s (0x%03h): pready after %0d pclk cycles, pslverr=%b prdata=0x%08h",
               kind, name, address, waited, error, rdata);
    end
  endtask

  // both resets start together at their minimum lengths
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // The reset needs a few cycles to reach the units from an unknown state, so
  // ports are required to be closed only from the second half of rst_n low.
  // They stay closed until the reset has left the distribution registers,
  // which is 4 edges after the first edge that samples rst_n high.
  initial begin
    int released;
    released = 0;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    while (released < 4) begin
      @(negedge clk);
      if (rst_n === 1'b1)
        released++;
      if (lf_in_ready !== 1'b0 || tf_in_ready !== 1'b0 || lf_out_valid !== 1'b0 || pv_out_valid !== 1'b0) begin
        $display("%0.3f ns, core reset: lf_in_ready=%b tf_in_ready=%b lf_out_valid=%b pv_out_valid=%b, expected 0",
                 $realtime, lf_in_ready, tf_in_ready, lf_out_valid, pv_out_valid);
        errors++;
      end
    end
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
  end

  // The output readies stay low for the first half of the check, because a high
  // ready loads an unknown port register's valid with a known value and hides it.
  initial begin
    wait (checking);
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    lf_out_ready <= 1'b1;
    pv_out_ready <= 1'b1;
  end

  initial begin
    logic [31:0] rdata;
    logic        error;

    wait (rst_n === 1'b1 && presetn === 1'b1);
    @(negedge clk);
    $display("resets released at %0.3f ns, checking %0d clk cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;

    // status and id straight after reset, each bit known
    repeat (10) @(posedge pclk);
    apb_access(1'b0, STATUS, "STATUS", '0, rdata, error);
    repeat (4) @(posedge pclk);
    apb_access(1'b0, ID, "ID", '0, rdata, error);

    repeat (4) @(posedge pclk);
    apb_access(1'b1, DQ_X, "DQ_X", WRITE_VALUE, rdata, error);
    if (error !== 1'b0) begin
      $display("apb write of DQ_X: pslverr=%b, expected 0", error);
      errors++;
    end
    repeat (4) @(posedge pclk);
    apb_access(1'b0, DQ_X, "DQ_X", '0, rdata, error);
    if (error !== 1'b0 || rdata !== WRITE_VALUE) begin
      $display("apb read of DQ_X: pslverr=%b prdata=0x%08h, expected 0 and 0x%08h",
               error, rdata, WRITE_VALUE);
      errors++;
    end

    wait (cycle >= CHECK_CYCLES);
    checking = 1'b0;

    for (int i = 0; i < SIGNALS; i++)
      if (unknown_cycles[i] > 0) begin
        $display("%s: X or Z in %0d of %0d cycles, first in cycle %0d after reset",
                 names[i], unknown_cycles[i], CHECK_CYCLES, first_unknown[i]);
        errors++;
      end

    if (errors == 0)
      $display("FOUR-STATE PASS: %0d control outputs known for %0d cycles, STATUS, ID and DQ_X known over apb",
               SIGNALS, CHECK_CYCLES);
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  // guard against a hung run
  initial begin
    #5000;
    $display("FOUR-STATE FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
