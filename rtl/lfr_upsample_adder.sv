module lfr_upsample_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Kogge-Stone prefix levels. Each level is kept as a net so that logic
  // mapping cannot fold the tree back into a ripple carry chain.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    (* keep *) logic [WIDTH-1:0] level_generate;
    (* keep *) logic [WIDTH-1:0] level_propagate;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign level_generate[i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign level_propagate[i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : g_pass
        assign level_generate[i] = generate_bits[l][i];
        assign level_propagate[i] = propagate_bits[l][i];
      end
    end

    assign generate_bits[l+1] = level_generate;
    assign propagate_bits[l+1] = level_propagate;
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
