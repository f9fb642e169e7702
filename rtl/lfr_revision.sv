module lfr_revision #(
  parameter logic [7:0] VALUE = 8'h02
) (
  output logic [7:0] revision
);

  // Each bit comes from a tie cell of its own, which layout keeps beside a tie of the
  // opposite value, so that a revision change is one via or short wire a bit.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_tie (.H(revision[bit_index]));
    end else begin : g_tie
      TIELOx1_ASAP7_75t_L u_tie (.L(revision[bit_index]));
    end
  end

endmodule
