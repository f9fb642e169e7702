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
  output logic         lf_out_fire,
  output logic         busy,
  output logic         lockstep_match,
  output logic         announce_match
);

  logic        lfq_push;
  logic [47:0] lfq_data;
  logic [15:0] lfq_tile;
  logic [3:0]  lfq_flags;
  logic        lfq_credit;
  logic        st_credit_next;

  // st_credit_next opens the front end's zone one cycle ahead, so st_credit must equal it
  // after every edge without reset. With +announce_late the check takes st_credit itself as
  // the announcement, which must fail.
  logic announced;
  logic announced_known;
  logic announce_late;

  initial announce_late = $test$plusargs("announce_late");

  always_ff @(posedge clk) begin
    announced <= announce_late ? st_credit : st_credit_next;
    announced_known <= !rst;
  end

  assign announce_match = !announced_known || st_credit === announced;

  lfr_upsample #(
    .LANES (LANES)
  ) u_upsample (
    .clk           (clk),
    .rst           (rst),
    .rst_ahead     (rst_ahead),
    .rst_port      (1'b0),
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
    .st_credit_next(st_credit_next),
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
    .pv_out_fire   (pv_out_fire),
    .busy          (busy)
  );

  // Lockstep copy, clocked only in cycles with its own busy or rst. With
  // +drop_busy_term=N, term N of busy is left out of its clock enable.
  logic [11:0]  drop_mask;
  logic         gated_open;
  logic         gated_clk;
  logic         gated_st_credit;
  logic         gated_lfq_push;
  logic [47:0]  gated_lfq_data;
  logic [15:0]  gated_lfq_tile;
  logic [3:0]   gated_lfq_flags;
  logic         gated_pv_out_valid;
  logic [15:0]  gated_pv_out_data;
  logic [1:0]   gated_pv_out_chan;
  logic [1:0]   gated_pv_out_phase;
  logic [3:0]   gated_pv_out_flags;
  logic         gated_pv_frame_done;
  logic         gated_pv_out_fire;
  logic         gated_busy;
  logic [97:0]  free_outputs;
  logic [97:0]  gated_outputs;

  initial begin
    int term;
    drop_mask = '0;
    if ($value$plusargs("drop_busy_term=%d", term)) begin
      drop_mask[term] = 1'b1;
      $display("gated copy: busy term %0d left out of the clock enable", term);
    end
  end

  assign gated_open = rst || (u_gated.busy_terms & ~drop_mask) != '0;

  lfr_clock_gate u_gated_gate (
    .clk     (clk),
    .en      (gated_open),
    .scan_en (1'b0),
    .gclk    (gated_clk)
  );

  lfr_upsample #(
    .LANES (LANES)
  ) u_gated (
    .clk           (gated_clk),
    .rst           (rst),
    .rst_ahead     (rst_ahead),
    .rst_port      (1'b0),
    .scan_en       (1'b0),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_tile       (st_tile),
    .st_flags      (st_flags),
    .st_lf_flags   (st_lf_flags),
    .cfg_upw       (cfg_upw),
    .lfq_credit    (lfq_credit),
    .pv_out_ready  (pv_out_ready),
    .st_credit     (gated_st_credit),
    .lfq_push      (gated_lfq_push),
    .lfq_data      (gated_lfq_data),
    .lfq_tile      (gated_lfq_tile),
    .lfq_flags     (gated_lfq_flags),
    .pv_out_valid  (gated_pv_out_valid),
    .pv_out_data   (gated_pv_out_data),
    .pv_out_chan   (gated_pv_out_chan),
    .pv_out_phase  (gated_pv_out_phase),
    .pv_out_flags  (gated_pv_out_flags),
    .pv_frame_done (gated_pv_frame_done),
    .pv_out_fire   (gated_pv_out_fire),
    .busy          (gated_busy)
  );

  // Every output of both copies, every cycle. Built with randomized undefined
  // values, the copies start with different data registers, so +lockstep_qualified
  // compares the data of lfq and pv_out only while its own valid is high.
  logic qualified;
  logic free_lfq_shown;
  logic free_pv_shown;
  logic gated_lfq_shown;
  logic gated_pv_shown;

  initial qualified = $test$plusargs("lockstep_qualified");

  assign free_lfq_shown = !qualified || lfq_push;
  assign free_pv_shown = !qualified || pv_out_valid;
  assign gated_lfq_shown = !qualified || gated_lfq_push;
  assign gated_pv_shown = !qualified || gated_pv_out_valid;

  assign free_outputs = {st_credit, lfq_push, {68{free_lfq_shown}} & {lfq_data, lfq_tile, lfq_flags}, pv_out_valid,
                         {24{free_pv_shown}} & {pv_out_data, pv_out_chan, pv_out_phase, pv_out_flags},
                         pv_frame_done, pv_out_fire, busy};
  assign gated_outputs = {gated_st_credit, gated_lfq_push,
                          {68{gated_lfq_shown}} & {gated_lfq_data, gated_lfq_tile, gated_lfq_flags}, gated_pv_out_valid,
                          {24{gated_pv_shown}} & {gated_pv_out_data, gated_pv_out_chan, gated_pv_out_phase, gated_pv_out_flags},
                          gated_pv_frame_done, gated_pv_out_fire, gated_busy};
  assign lockstep_match = free_outputs === gated_outputs;

  logic reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      reported <= 1'b0;
    end else if (!lockstep_match && !reported) begin
      $display("first lockstep mismatch at %0t: free %h gated %h", $time, free_outputs, gated_outputs);
      reported <= 1'b1;
    end
  end

  lfr_lf_out u_lf_out (
    .clk           (clk),
    .rst           (rst),
    .rst_ahead     (rst_ahead),
    .rst_port      (1'b0),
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
