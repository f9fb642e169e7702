module lfr_reset_pin (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

endmodule
