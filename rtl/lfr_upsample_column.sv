module lfr_upsample_column (
  input  logic                gclk_assemble,
  input  logic                gclk_range,
  input  logic [3:0]          gclk_seam,
  input  logic [63:0]         rdata,
  input  logic signed [15:0]  sample,
  input  logic [14:0]         mirror,
  input  logic                use_seam,
  input  logic [1:0]          seam_index,
  output logic [63:0]         wdata,
  output logic [111:0]        column
);

  logic [63:0]        seam [4];
  logic [63:0]        previous;
  logic [79:0]        rows;
  logic [79:0]        window_rows;
  logic [63:0]        shifted;
  logic [79:0]        rows_q;
  logic signed [15:0] value [5];
  logic [9:0]         order;
  logic [9:0]         order_q;
  logic [4:0]         minimum_pick;
  logic [4:0]         maximum_pick;
  logic signed [15:0] minimum;
  logic signed [15:0] maximum;

  function automatic int pair(input int a, input int b);
    return a * (9 - a) / 2 + b - a - 1;
  endfunction

  // rows s-4 to s-1 from memory or seam, row s from the stream
  assign previous = use_seam ? seam[seam_index] : rdata;
  assign rows = {sample, previous};
  assign shifted = rows[79:16];

  // vertical mirror picks one of the five rows for each window row
  always_comb begin
    window_rows = '0;
    for (int i = 0; i < 5; i++) begin
      for (int n = 0; n < 5; n++) begin
        if (mirror[i*3 +: 3] == n) begin
          window_rows[i*16 +: 16] = rows[n*16 +: 16];
        end
      end
    end
  end

  always_ff @(posedge gclk_assemble) begin
    rows_q <= window_rows;
  end

  // Write back straight from the read capture and the stream sample. Both
  // hold through cycle 4 because entries come at least 4 cycles apart, which
  // lfr_upsample asserts. Only in-strip columns are written, so the seam mux
  // is left out.
  assign wdata = {sample, rdata[63:16]};

  for (genvar k = 0; k < 4; k++) begin : g_seam
    logic [63:0] stored;

    always_ff @(posedge gclk_seam[k]) begin
      stored <= shifted;
    end

    assign seam[k] = stored;
  end

  // minimum and maximum, one comparison per pair; on ties the minimum takes
  // the higher index and the maximum the lower
  always_comb begin
    for (int a = 0; a < 5; a++) begin
      value[a] = rows_q[a*16 +: 16];
    end
  end

  always_comb begin
    order = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (b > a) begin
          order[pair(a, b)] = value[a] < value[b];
        end
      end
    end
  end

  always_ff @(posedge gclk_range) begin
    order_q <= order;
  end

  // The picks select from rows_q a cycle after its comparisons were
  // registered. rows_q loads at most once in 4 cycles, so it still matches
  // order_q when the column queue takes the column.
  always_comb begin
    for (int a = 0; a < 5; a++) begin
      minimum_pick[a] = 1'b1;
      maximum_pick[a] = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (b < a) begin
          minimum_pick[a] = minimum_pick[a] & ~order_q[pair(b, a)];
          maximum_pick[a] = maximum_pick[a] & order_q[pair(b, a)];
        end else if (b > a) begin
          minimum_pick[a] = minimum_pick[a] & order_q[pair(a, b)];
          maximum_pick[a] = maximum_pick[a] & ~order_q[pair(a, b)];
        end
      end
    end
  end

  always_comb begin
    minimum = '0;
    maximum = '0;
    for (int a = 0; a < 5; a++) begin
      minimum = minimum | (value[a] & {16{minimum_pick[a]}});
      maximum = maximum | (value[a] & {16{maximum_pick[a]}});
    end
  end

  assign column = {maximum, minimum, rows_q};

endmodule
