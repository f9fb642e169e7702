module lfr_upsample_queue #(
  parameter int WIDTH = 416,
  parameter int DEPTH = 8,
  parameter int READS = 6
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [DEPTH-1:0]                   write_select,
  input  logic [WIDTH-1:0]                   write_data,
  input  logic [READS*DEPTH-1:0]             read_select,
  output logic [READS*WIDTH-1:0]             read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  // one gate per entry, opened by the registered write select
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] stored;

    lfr_clock_gate u_gate (
      .clk     (clk),
      .en      (write_select[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // one-hot read selects
  always_comb begin
    read_data = '0;
    for (int r = 0; r < READS; r++) begin
      for (int e = 0; e < DEPTH; e++) begin
        read_data[r*WIDTH +: WIDTH] = read_data[r*WIDTH +: WIDTH] | (entry[e] & {WIDTH{read_select[r*DEPTH+e]}});
      end
    end
  end

endmodule
