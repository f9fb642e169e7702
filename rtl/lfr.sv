module lfr #(
  parameter int LANES = 25
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        lf_in_valid,
  output logic        lf_in_ready,
  input  logic [47:0] lf_in_data,
  input  logic [7:0]  lf_in_flags,
  input  logic        tf_in_valid,
  output logic        tf_in_ready,
  input  logic [31:0] tf_in_data,
  output logic        lf_out_valid,
  input  logic        lf_out_ready,
  output logic [47:0] lf_out_data,
  output logic [15:0] lf_out_tile,
  output logic [3:0]  lf_out_flags,
  output logic        pv_out_valid,
  input  logic        pv_out_ready,
  output logic [15:0] pv_out_data,
  output logic [1:0]  pv_out_chan,
  output logic [1:0]  pv_out_phase,
  output logic [3:0]  pv_out_flags,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst_port;
  logic rst_port_east;
  logic rst_front;
  logic rst_ahead_front;
  logic rst_upsample;
  logic rst_ahead_upsample;
  logic rst_lf_out;
  logic rst_ahead_lf_out;
  logic rst_regs;
  logic rst_ahead_regs;
  logic rst_bridge;
  logic prst;

  // stream
  logic        st_valid;
  logic [47:0] st_data;
  logic [15:0] st_tile;
  logic [8:0]  st_flags;
  logic [3:0]  st_lf_flags;
  logic        st_credit;

  // lf output queue
  logic        lfq_push;
  logic [47:0] lfq_data;
  logic [15:0] lfq_tile;
  logic [3:0]  lfq_flags;
  logic        lfq_credit;

  // configuration and control
  logic [47:0]  cfg_dq;
  logic [47:0]  cfg_inv;
  logic [31:0]  cfg_cfl;
  logic [179:0] cfg_upw;
  logic         cfg_skip;
  logic         frame_open;
  logic         frame_in_done;
  logic         lf_frame_done;
  logic         pv_frame_done;
  logic         map_complete;
  logic         lf_in_fire;
  logic         lf_out_fire;
  logic         pv_out_fire;

  // zone
  logic zone_front_wake_q;
  logic zone_front_busy_q;
  logic zone_front_open;
  logic zone_back_q;
  logic zone_front_clk;
  logic zone_back_clk;
  logic wake_front;
  logic st_valid_next;
  logic st_credit_next;
  logic busy_front;
  logic busy_front_state;
  logic busy_upsample;
  logic busy_lf_out;
  logic cfg_event;

  // register access
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_err;

  lfr_reset_dist u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .rst_port(rst_port),
    .rst_port_east(rst_port_east),
    .rst_front(rst_front),
    .rst_ahead_front(rst_ahead_front),
    .rst_upsample(rst_upsample),
    .rst_ahead_upsample(rst_ahead_upsample),
    .rst_lf_out(rst_lf_out),
    .rst_ahead_lf_out(rst_ahead_lf_out),
    .rst_regs(rst_regs),
    .rst_ahead_regs(rst_ahead_regs),
    .rst_bridge(rst_bridge),
    .prst(prst)
  );

  lfr_front u_front (
    .clk(zone_front_clk),
    .rst(rst_front),
    .rst_ahead(rst_ahead_front),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .zone_open(zone_front_open),
    .lf_in_valid(lf_in_valid),
    .lf_in_data(lf_in_data),
    .lf_in_flags(lf_in_flags),
    .tf_in_valid(tf_in_valid),
    .tf_in_data(tf_in_data),
    .st_credit(st_credit),
    .cfg_dq(cfg_dq),
    .cfg_inv(cfg_inv),
    .cfg_cfl(cfg_cfl),
    .cfg_skip(cfg_skip),
    .frame_open(frame_open),
    .lf_in_ready(lf_in_ready),
    .tf_in_ready(tf_in_ready),
    .st_valid(st_valid),
    .st_valid_next(st_valid_next),
    .st_data(st_data),
    .st_tile(st_tile),
    .st_flags(st_flags),
    .st_lf_flags(st_lf_flags),
    .frame_in_done(frame_in_done),
    .map_complete(map_complete),
    .lf_in_fire(lf_in_fire),
    .busy(busy_front),
    .busy_state(busy_front_state),
    .wake(wake_front)
  );

  lfr_upsample #(
    .LANES(LANES)
  ) u_upsample (
    .clk(zone_back_clk),
    .rst(rst_upsample),
    .rst_ahead(rst_ahead_upsample),
    .rst_port(rst_port_east),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_tile(st_tile),
    .st_flags(st_flags),
    .st_lf_flags(st_lf_flags),
    .cfg_upw(cfg_upw),
    .lfq_credit(lfq_credit),
    .pv_out_ready(pv_out_ready),
    .st_credit(st_credit),
    .st_credit_next(st_credit_next),
    .lfq_push(lfq_push),
    .lfq_data(lfq_data),
    .lfq_tile(lfq_tile),
    .lfq_flags(lfq_flags),
    .pv_out_valid(pv_out_valid),
    .pv_out_data(pv_out_data),
    .pv_out_chan(pv_out_chan),
    .pv_out_phase(pv_out_phase),
    .pv_out_flags(pv_out_flags),
    .pv_frame_done(pv_frame_done),
    .pv_out_fire(pv_out_fire),
    .busy(busy_upsample)
  );

  lfr_lf_out u_lf_out (
    .clk(zone_back_clk),
    .rst(rst_lf_out),
    .rst_ahead(rst_ahead_lf_out),
    .rst_port(rst_port_east),
    .scan_en(scan_en),
    .lfq_push(lfq_push),
    .lfq_data(lfq_data),
    .lfq_tile(lfq_tile),
    .lfq_flags(lfq_flags),
    .lf_out_ready(lf_out_ready),
    .lfq_credit(lfq_credit),
    .lf_out_valid(lf_out_valid),
    .lf_out_data(lf_out_data),
    .lf_out_tile(lf_out_tile),
    .lf_out_flags(lf_out_flags),
    .lf_frame_done(lf_frame_done),
    .lf_out_fire(lf_out_fire),
    .busy(busy_lf_out)
  );

  lfr_regs u_regs (
    .clk(clk),
    .rst(rst_regs),
    .rst_ahead(rst_ahead_regs),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err),
    .frame_in_done(frame_in_done),
    .lf_frame_done(lf_frame_done),
    .pv_frame_done(pv_frame_done),
    .map_complete(map_complete),
    .lf_in_fire(lf_in_fire),
    .lf_out_fire(lf_out_fire),
    .pv_out_fire(pv_out_fire),
    .cfg_dq(cfg_dq),
    .cfg_inv(cfg_inv),
    .cfg_cfl(cfg_cfl),
    .cfg_upw(cfg_upw),
    .cfg_skip(cfg_skip),
    .frame_open(frame_open),
    .cfg_event(cfg_event)
  );

  lfr_apb_bridge u_bridge (
    .pclk(pclk),
    .prst(prst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst(rst_bridge),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err)
  );

  // Zone gates. Above their bank gates, the clock of the front end stops while it has no
  // work, and so does the clock of the upsampler with the LF output queue (the back zone),
  // because the clock tree above the bank gates would otherwise switch every cycle. A zone
  // gate passes the edge at the end of a cycle only when its zone is open in that cycle, so
  // the zone is decided one cycle ahead from the zone's busy terms, which cover every
  // register change at the next edge, and from everything that can make the zone busy in the
  // cycle after: a reset about to reach it, a configuration change, an input that the front
  // end would take (wake_front), and a change of the signals that one zone passes to the
  // other, which each zone announces one cycle ahead (st_valid_next, st_credit_next).
  // The front end takes inputs only while its zone is open.
  //
  // The front zone is held in two flops whose OR is the zone. The wake flop takes only the
  // port valids and the ready flops, so the path from lf_in_valid and tf_in_valid is one
  // gate. The busy flop takes the rest, with busy_front_state in place of busy_front, which
  // differs only by the port pushes that wake already covers.
  always_ff @(posedge clk) begin
    zone_front_wake_q <= wake_front;
    zone_front_busy_q <= busy_front_state || st_credit_next || rst_ahead_front || cfg_event;
    zone_back_q <= busy_upsample || busy_lf_out || st_valid_next
                   || rst_ahead_upsample || rst_ahead_lf_out || cfg_event;
  end

  assign zone_front_open = zone_front_wake_q | zone_front_busy_q;

  lfr_clock_gate u_zone_front_gate (
    .clk(clk),
    .en(zone_front_open),
    .scan_en(scan_en),
    .gclk(zone_front_clk)
  );

  lfr_clock_gate u_zone_back_gate (
    .clk(clk),
    .en(zone_back_q),
    .scan_en(scan_en),
    .gclk(zone_back_clk)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
