module lfr_upsample_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] carries;

  function automatic logic [WIDTH-1:0] merge_generate(input logic [WIDTH-1:0] g, input logic [WIDTH-1:0] p, input int span);
    logic [WIDTH-1:0] merged;
    merged = g;
    for (int i = span; i < WIDTH; i++) begin
      merged[i] = g[i] | (p[i] & g[i-span]);
    end
    return merged;
  endfunction

  function automatic logic [WIDTH-1:0] merge_propagate(input logic [WIDTH-1:0] p, input int span);
    logic [WIDTH-1:0] merged;
    merged = p;
    for (int i = span; i < WIDTH; i++) begin
      merged[i] = p[i] & p[i-span];
    end
    return merged;
  endfunction

  // Kogge-Stone prefix levels, each kept as a net, because logic mapping
  // otherwise folds the tree back into a ripple chain.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [WIDTH-1:0]            generate_in;
    logic [WIDTH-1:0]            propagate_in;
    (* keep *) logic [WIDTH-1:0] generate_out;
    (* keep *) logic [WIDTH-1:0] propagate_out;

    assign generate_out = merge_generate(generate_in, propagate_in, 1 << l);
    assign propagate_out = merge_propagate(propagate_in, 1 << l);

    if (l == 0) begin : g_first
      assign generate_in = a & b;
      assign propagate_in = a ^ b;
    end else begin : g_next
      assign generate_in = g_level[l-1].generate_out;
      assign propagate_in = g_level[l-1].propagate_out;
    end
  end

  assign carries = g_level[LEVELS-1].generate_out;
  assign sum = a ^ b ^ {carries[WIDTH-2:0], 1'b0};

endmodule
