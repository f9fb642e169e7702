module lfr_upsample_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [1:0]   mode,
  input  logic [111:0] column,
  output logic [559:0] window
);

  localparam logic [1:0] FROM_QUEUE = 2'd0;
  localparam logic [1:0] COPY_FOUR  = 2'd1;

  logic         gclk;
  logic [111:0] incoming;

  lfr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // right edge entries repeat window column 4 or 2
  always_comb begin
    if (mode == FROM_QUEUE) begin
      incoming = column;
    end else if (mode == COPY_FOUR) begin
      incoming = window[4*112 +: 112];
    end else begin
      incoming = window[2*112 +: 112];
    end
  end

  always_ff @(posedge gclk) begin
    window <= {incoming, window[559:112]};
  end

endmodule
