module upsample_bench #(
  parameter int LANES = 25
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         st_valid,
  input  logic [47:0]  st_data,
  input  logic [15:0]  st_tile,
  input  logic [8:0]   st_flags,
  input  logic [3:0]   st_lf_flags,
  input  logic [179:0] cfg_upw,
  input  logic         pv_out_ready,
  input  logic         lf_out_ready,
  output logic         st_credit,
  output logic         pv_out_valid,
  output logic [15:0]  pv_out_data,
  output logic [1:0]   pv_out_chan,
  output logic [1:0]   pv_out_phase,
  output logic [3:0]   pv_out_flags,
  output logic         pv_frame_done,
  output logic         pv_out_fire,
  output logic         lf_out_valid,
  output logic [47:0]  lf_out_data,
  output logic [15:0]  lf_out_tile,
  output logic [3:0]   lf_out_flags,
  output logic         lf_frame_done,
  output logic         lf_out_fire
);

  logic        lfq_push;
  logic [47:0] lfq_data;
  logic [15:0] lfq_tile;
  logic [3:0]  lfq_flags;
  logic        lfq_credit;

  lfr_upsample #(
    .LANES (LANES)
  ) u_upsample (
    .clk           (clk),
    .rst           (rst),
    .rst_ahead     (rst_ahead),
    .scan_en       (1'b0),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_tile       (st_tile),
    .st_flags      (st_flags),
    .st_lf_flags   (st_lf_flags),
    .cfg_upw       (cfg_upw),
    .lfq_credit    (lfq_credit),
    .pv_out_ready  (pv_out_ready),
    .st_credit     (st_credit),
    .lfq_push      (lfq_push),
    .lfq_data      (lfq_data),
    .lfq_tile      (lfq_tile),
    .lfq_flags     (lfq_flags),
    .pv_out_valid  (pv_out_valid),
    .pv_out_data   (pv_out_data),
    .pv_out_chan   (pv_out_chan),
    .pv_out_phase  (pv_out_phase),
    .pv_out_flags  (pv_out_flags),
    .pv_frame_done (pv_frame_done),
    .pv_out_fire   (pv_out_fire)
  );

  lfr_lf_out u_lf_out (
    .clk           (clk),
    .rst           (rst),
    .rst_ahead     (rst_ahead),
    .scan_en       (1'b0),
    .lfq_push      (lfq_push),
    .lfq_data      (lfq_data),
    .lfq_tile      (lfq_tile),
    .lfq_flags     (lfq_flags),
    .lf_out_ready  (lf_out_ready),
    .lfq_credit    (lfq_credit),
    .lf_out_valid  (lf_out_valid),
    .lf_out_data   (lf_out_data),
    .lf_out_tile   (lf_out_tile),
    .lf_out_flags  (lf_out_flags),
    .lf_frame_done (lf_frame_done),
    .lf_out_fire   (lf_out_fire)
  );

endmodule
