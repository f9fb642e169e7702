module lfr_reset_dist (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  output logic rst_port,
  output logic rst_port_east,
  output logic rst_front,
  output logic rst_ahead_front,
  output logic rst_upsample,
  output logic rst_ahead_upsample,
  output logic rst_lf_out,
  output logic rst_ahead_lf_out,
  output logic rst_regs,
  output logic rst_ahead_regs,
  output logic rst_bridge,
  output logic prst
);

  logic rst_ahead_bridge;

  // The pin registers also shut the four handshakes at once, because the unit
  // resets reach the port flops only two edges later. The east copy serves
  // lf_out_valid and pv_out_valid, whose budget cannot carry a wire from the
  // southwest corner. Each copy is a module of its own, so that synthesis does
  // not merge the two.
  lfr_reset_pin u_pin (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_port)
  );

  lfr_reset_pin u_pin_east (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_port_east)
  );

  // distribution, one register per unit
  always_ff @(posedge clk) begin
    rst_ahead_front <= rst_port;
    rst_ahead_upsample <= rst_port;
    rst_ahead_lf_out <= rst_port;
    rst_ahead_regs <= rst_port;
    rst_ahead_bridge <= rst_port;
  end

  // the bridge reset must stay cycle-aligned with rst_regs, because the bridge
  // decides from it whether lfr_regs carried out an access
  always_ff @(posedge clk) begin
    rst_front <= rst_ahead_front;
    rst_upsample <= rst_ahead_upsample;
    rst_lf_out <= rst_ahead_lf_out;
    rst_regs <= rst_ahead_regs;
    rst_bridge <= rst_ahead_bridge;
  end

  // apb reset pin register
  always_ff @(posedge pclk) begin
    prst <= !presetn;
  end

endmodule
