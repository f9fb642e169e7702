module lfr_upsample_range (
  input  logic [79:0]        values,
  output logic signed [15:0] minimum,
  output logic signed [15:0] maximum
);

  logic signed [15:0] value [5];
  logic               less [5][5];
  logic [4:0]         minimum_pick;
  logic [4:0]         maximum_pick;

  always_comb begin
    for (int a = 0; a < 5; a++) begin
      value[a] = values[a*16 +: 16];
    end
  end

  // one comparison per pair, ties go to the higher index
  always_comb begin
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        less[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (b > a) begin
          less[a][b] = value[a] < value[b];
        end
      end
    end
    for (int a = 0; a < 5; a++) begin
      minimum_pick[a] = 1'b1;
      maximum_pick[a] = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (b < a) begin
          minimum_pick[a] = minimum_pick[a] & ~less[b][a];
          maximum_pick[a] = maximum_pick[a] & less[b][a];
        end else if (b > a) begin
          minimum_pick[a] = minimum_pick[a] & less[a][b];
          maximum_pick[a] = maximum_pick[a] & ~less[a][b];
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

endmodule
