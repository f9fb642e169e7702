module lfr_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        zone_open,
  input  logic        lf_in_valid,
  input  logic [47:0] lf_in_data,
  input  logic [7:0]  lf_in_flags,
  input  logic        tf_in_valid,
  input  logic [31:0] tf_in_data,
  input  logic        st_credit,
  input  logic [47:0] cfg_dq,
  input  logic [47:0] cfg_inv,
  input  logic [31:0] cfg_cfl,
  input  logic        cfg_skip,
  input  logic        frame_open,
  output logic        lf_in_ready,
  output logic        tf_in_ready,
  output logic        st_valid,
  output logic        st_valid_next,
  output logic [47:0] st_data,
  output logic [15:0] st_tile,
  output logic [8:0]  st_flags,
  output logic [3:0]  st_lf_flags,
  output logic        frame_in_done,
  output logic        map_complete,
  output logic        lf_in_fire,
  output logic        busy,
  output logic        busy_state,
  output logic        wake
);

  logic        lf_head_valid;
  logic [47:0] lf_head_data;
  logic [7:0]  lf_head_flags;
  logic        tf_head_valid;
  logic [31:0] tf_head_data;
  logic        tf_pop;
  logic        map_done;
  logic        map_open;
  logic        group_done;
  logic [7:0]  group_last_row;

  logic        slot_input;
  logic        cmd_go;
  logic        cmd_input;
  logic        cmd_instrip;
  logic        cmd_odd;
  logic [6:0]  cmd_addr;
  logic        cmd_read;
  logic        cmd_write;
  logic        cmd_seam_left;
  logic        cmd_seam_right;
  logic [1:0]  cmd_seam_index;
  logic        cmd_send;
  logic        cmd_edge;
  logic [4:0]  cmd_tile_col;
  logic [8:0]  cmd_flags;
  logic [3:0]  cmd_lf_flags;
  logic        tile_load;
  logic [4:0]  tile_row;
  logic [4:0]  tile_col;
  logic [15:0] tile_factors;

  logic        dequant_valid;
  logic [47:0] dequant_data;
  logic [47:0] cfl_data;

  logic        ingress_busy;
  logic        ingress_busy_state;
  logic        seq_busy;
  logic        dequant_busy;
  logic        cfl_busy;
  logic        smooth_busy;
  logic        tilemap_busy;

  lfr_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .zone_open(zone_open),
    .lf_in_valid(lf_in_valid),
    .lf_in_data(lf_in_data),
    .lf_in_flags(lf_in_flags),
    .tf_in_valid(tf_in_valid),
    .tf_in_data(tf_in_data),
    .frame_open(frame_open),
    .lf_pop(slot_input),
    .tf_pop(tf_pop),
    .map_done(map_done),
    .map_open(map_open),
    .lf_in_ready(lf_in_ready),
    .tf_in_ready(tf_in_ready),
    .lf_head_valid(lf_head_valid),
    .lf_head_data(lf_head_data),
    .lf_head_flags(lf_head_flags),
    .tf_head_valid(tf_head_valid),
    .tf_head_data(tf_head_data),
    .frame_in_done(frame_in_done),
    .group_done(group_done),
    .group_last_row(group_last_row),
    .lf_in_fire(lf_in_fire),
    .busy(ingress_busy),
    .busy_state(ingress_busy_state),
    .wake(wake)
  );

  lfr_sequencer u_seq (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .lf_head_valid(lf_head_valid),
    .lf_head_flags(lf_head_flags),
    .st_credit(st_credit),
    .slot_input(slot_input),
    .cmd_go(cmd_go),
    .cmd_input(cmd_input),
    .cmd_instrip(cmd_instrip),
    .cmd_odd(cmd_odd),
    .cmd_addr(cmd_addr),
    .cmd_read(cmd_read),
    .cmd_write(cmd_write),
    .cmd_seam_left(cmd_seam_left),
    .cmd_seam_right(cmd_seam_right),
    .cmd_seam_index(cmd_seam_index),
    .cmd_send(cmd_send),
    .cmd_edge(cmd_edge),
    .cmd_tile_col(cmd_tile_col),
    .cmd_flags(cmd_flags),
    .cmd_lf_flags(cmd_lf_flags),
    .tile_load(tile_load),
    .tile_row(tile_row),
    .busy(seq_busy)
  );

  lfr_dequant u_dequant (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .in_valid(slot_input),
    .in_data(lf_head_data),
    .cfg_dq(cfg_dq),
    .out_valid(dequant_valid),
    .out_data(dequant_data),
    .busy(dequant_busy)
  );

  lfr_cfl u_cfl (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .in_valid(dequant_valid),
    .in_data(dequant_data),
    .cfg_cfl(cfg_cfl),
    .out_valid(),
    .out_data(cfl_data),
    .busy(cfl_busy)
  );

  lfr_smooth u_smooth (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .cmd_go(cmd_go),
    .cmd_input(cmd_input),
    .cmd_instrip(cmd_instrip),
    .cmd_odd(cmd_odd),
    .cmd_addr(cmd_addr),
    .cmd_read(cmd_read),
    .cmd_write(cmd_write),
    .cmd_seam_left(cmd_seam_left),
    .cmd_seam_right(cmd_seam_right),
    .cmd_seam_index(cmd_seam_index),
    .cmd_send(cmd_send),
    .cmd_edge(cmd_edge),
    .cmd_tile_col(cmd_tile_col),
    .cmd_flags(cmd_flags),
    .cmd_lf_flags(cmd_lf_flags),
    .sample(cfl_data),
    .cfg_inv(cfg_inv),
    .cfg_skip(cfg_skip),
    .tile_factors(tile_factors),
    .tile_col(tile_col),
    .st_valid(st_valid),
    .st_valid_next(st_valid_next),
    .st_data(st_data),
    .st_tile(st_tile),
    .st_flags(st_flags),
    .st_lf_flags(st_lf_flags),
    .busy(smooth_busy)
  );

  lfr_tilemap u_tilemap (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .tf_head_valid(tf_head_valid),
    .tf_head_data(tf_head_data),
    .group_done(group_done),
    .group_last_row(group_last_row),
    .tile_load(tile_load),
    .tile_row(tile_row),
    .tile_col(tile_col),
    .tf_pop(tf_pop),
    .map_open(map_open),
    .map_done(map_done),
    .map_complete(map_complete),
    .tile_factors(tile_factors),
    .busy(tilemap_busy)
  );

  assign busy = scan_en | ingress_busy | seq_busy | dequant_busy | cfl_busy | smooth_busy | tilemap_busy;

  // busy without the port pushes, which wake covers, for the zone flop that the pins do not reach
  assign busy_state = scan_en | ingress_busy_state | seq_busy | dequant_busy | cfl_busy | smooth_busy | tilemap_busy;

endmodule
