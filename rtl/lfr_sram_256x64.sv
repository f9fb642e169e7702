module lfr_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_q;
  logic        capture_gclk;

  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

  always_ff @(posedge clk) begin
    read_q <= ce && !we;
  end

  lfr_clock_gate u_capture_gate (
    .clk(clk),
    .en(read_q),
    .scan_en(scan_en),
    .gclk(capture_gclk)
  );

  // capture next to the macro
  always_ff @(posedge capture_gclk) begin
    rdata <= macro_rdata;
  end

endmodule
