module lfr_upsample_compress #(
  parameter int WIDTH = 31,
  parameter int ROWS = 5
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // full adder rows, three rows into two per level, modulo 2^WIDTH
  always_comb begin
    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] reduced [ROWS];
    int               count;
    int               next;

    for (int k = 0; k < ROWS; k++) begin
      current[k] = rows[k*WIDTH +: WIDTH];
      reduced[k] = '0;
    end
    count = ROWS;

    while (count > 2) begin
      next = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        reduced[next] = current[k] ^ current[k+1] ^ current[k+2];
        reduced[next+1] = ((current[k] & current[k+1]) | (current[k] & current[k+2]) | (current[k+1] & current[k+2])) << 1;
        next += 2;
      end
      for (int k = (count / 3) * 3; k < count; k++) begin
        reduced[next] = current[k];
        next += 1;
      end
      for (int k = 0; k < next; k++) begin
        current[k] = reduced[k];
      end
      count = next;
    end

    sum = current[0];
    carry = current[ROWS > 1 ? 1 : 0];
    if (ROWS == 1) begin
      carry = '0;
    end
  end

endmodule
