module lfr_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_ahead,
  input  logic       scan_en,
  input  logic       lf_head_valid,
  input  logic [7:0] lf_head_flags,
  input  logic       st_credit,
  output logic       slot_input,
  output logic       cmd_go,
  output logic       cmd_input,
  output logic       cmd_instrip,
  output logic       cmd_odd,
  output logic [6:0] cmd_addr,
  output logic       cmd_read,
  output logic       cmd_write,
  output logic       cmd_seam_left,
  output logic       cmd_seam_right,
  output logic [1:0] cmd_seam_index,
  output logic       cmd_send,
  output logic       cmd_edge,
  output logic [4:0] cmd_tile_col,
  output logic [8:0] cmd_flags,
  output logic [3:0] cmd_lf_flags,
  output logic       tile_load,
  output logic [4:0] tile_row,
  output logic       busy
);

  localparam int ROW_LAST = 1;
  localparam int STRIP_LAST = 3;
  localparam int FRAME_LAST = 4;
  localparam int OVERLAP = 5;
  localparam int IMG_LEFT = 6;
  localparam int IMG_RIGHT = 7;

  // passes of a strip
  localparam logic [2:0] FILL = 3'd0;
  localparam logic [2:0] BODY = 3'd1;
  localparam logic [2:0] LAST = 3'd2;
  localparam logic [2:0] FLUSH_A = 3'd3;
  localparam logic [2:0] FLUSH_B = 3'd4;

  // slot timing and credits
  logic [1:0] phase_q;
  logic [3:0] credits_q;
  logic       credit_q;
  logic       slot_go;
  logic       slot_send;

  // pass and strip state
  logic [2:0] pass_q;
  logic [7:0] row_q;
  logic       first_row_q;
  logic       strip_last_q;
  logic       frame_last_q;
  logic       left_q;
  logic [8:0] body_end_q;
  logic [8:0] row_end_q;
  logic       right_edge_q;

  // position within the pass
  logic [8:0] pos_q;
  logic [7:0] col_q;
  logic [1:0] overlap_q;
  logic       body_seen_q;
  logic       flush_next_q;
  logic       sent_q;

  // raw column of the previous slot, which is the centre of this one
  logic       prev_sendable_q;
  logic       prev_instrip_q;
  logic [7:0] prev_col_q;
  logic       prev_left_q;
  logic       prev_right_q;
  logic       prev_last_q;

  logic       state_gclk;
  logic       cmd_gclk;

  logic       input_pass;
  logic       output_pass;
  logic       needs_input;
  logic       sends;
  logic       go_next;

  logic       f_overlap;
  logic       f_last;
  logic       f_left;
  logic       f_right;
  logic       f_strip_last;
  logic       f_frame_last;
  logic       flush_slot;
  logic       is_instrip;
  logic       is_left;
  logic       is_right;
  logic       last_instrip;
  logic       pass_end;
  logic       send_last;
  logic       row_strip_last;
  logic [2:0] pass_next;

  assign input_pass = (pass_q == FILL) | (pass_q == BODY);
  assign output_pass = (pass_q == BODY) | (pass_q == LAST);
  assign needs_input = input_pass & ~flush_next_q;
  assign sends = (pass_q != FILL) & prev_sendable_q;

  // decide one cycle ahead so that every slot enable is a flop
  assign go_next = (phase_q == 2'd3) & (~needs_input | lf_head_valid) & (~sends | (credits_q != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 2'd0;
      credits_q <= 4'd8;
      credit_q <= 1'b0;
      slot_go <= 1'b0;
      slot_input <= 1'b0;
      slot_send <= 1'b0;
      cmd_go <= 1'b0;
    end else begin
      // the phase waits at 3 until a slot can start, so that an idle sequencer holds still
      if ((phase_q != 2'd3) | go_next) begin
        phase_q <= phase_q + 2'd1;
      end
      credit_q <= st_credit;
      credits_q <= credits_q + 4'(credit_q) - 4'(slot_send);
      slot_go <= go_next;
      slot_input <= go_next & needs_input;
      slot_send <= go_next & sends;
      cmd_go <= slot_go;
    end
  end

  // flags of the raw column fed in this slot
  always_comb begin
    if (input_pass) begin
      f_overlap = lf_head_flags[OVERLAP];
      f_last = lf_head_flags[ROW_LAST];
      f_left = lf_head_flags[IMG_LEFT];
      f_right = lf_head_flags[IMG_RIGHT];
    end else begin
      f_overlap = (left_q & (pos_q < 9'd3)) | (pos_q >= body_end_q);
      f_last = pos_q == row_end_q;
      f_left = ~left_q & (pos_q == 9'd0);
      f_right = right_edge_q & (pos_q == row_end_q);
    end
  end

  assign f_strip_last = lf_head_flags[STRIP_LAST];
  assign f_frame_last = lf_head_flags[FRAME_LAST];
  assign flush_slot = flush_next_q;

  assign is_instrip = ~flush_slot & ~f_overlap;
  assign is_left = ~flush_slot & f_overlap & ~body_seen_q;
  assign is_right = ~flush_slot & f_overlap & body_seen_q;
  assign last_instrip = is_instrip & ((col_q == 8'd255) | f_right);

  assign pass_end = flush_slot | (f_last & ~f_right);

  // the last column sent is the one before the third right overlap column, or the row's last
  assign send_last = flush_slot | (is_right & (overlap_q == 2'd2));
  assign row_strip_last = (input_pass & ~flush_slot) ? f_strip_last : strip_last_q;

  always_comb begin
    case (pass_q)
      FILL: pass_next = row_strip_last ? LAST : BODY;
      BODY: pass_next = row_strip_last ? LAST : BODY;
      LAST: pass_next = FLUSH_A;
      FLUSH_A: pass_next = FLUSH_B;
      default: pass_next = FILL;
    endcase
  end

  // pass state moves once per slot
  lfr_clock_gate u_cg_state (.clk(clk), .en(slot_go | rst), .scan_en(scan_en), .gclk(state_gclk));

  always_ff @(posedge state_gclk) begin
    if (rst) begin
      pass_q <= FILL;
      row_q <= '0;
      first_row_q <= 1'b0;
      strip_last_q <= 1'b0;
      frame_last_q <= 1'b0;
      pos_q <= '0;
      col_q <= '0;
      overlap_q <= '0;
      body_seen_q <= 1'b0;
      flush_next_q <= 1'b0;
      sent_q <= 1'b0;
      prev_sendable_q <= 1'b0;
      prev_instrip_q <= 1'b0;
      prev_left_q <= 1'b0;
      prev_right_q <= 1'b0;
      prev_last_q <= 1'b0;
    end else if (pass_end) begin
      pass_q <= pass_next;
      if (pass_q == FILL) begin
        row_q <= '0;
      end else begin
        row_q <= row_q + 8'd1;
      end
      first_row_q <= pass_q == FILL;
      strip_last_q <= row_strip_last;
      if (input_pass & ~flush_slot) begin
        frame_last_q <= f_frame_last;
      end
      pos_q <= '0;
      col_q <= '0;
      overlap_q <= '0;
      body_seen_q <= 1'b0;
      flush_next_q <= 1'b0;
      sent_q <= 1'b0;
      prev_sendable_q <= 1'b0;
      prev_instrip_q <= 1'b0;
      prev_left_q <= 1'b0;
      prev_right_q <= 1'b0;
      prev_last_q <= 1'b0;
    end else begin
      if (input_pass) begin
        strip_last_q <= f_strip_last;
        frame_last_q <= f_frame_last;
      end
      pos_q <= pos_q + 9'd1;
      if (is_instrip) begin
        col_q <= col_q + 8'd1;
        overlap_q <= '0;
      end else begin
        overlap_q <= overlap_q + 2'd1;
      end
      body_seen_q <= body_seen_q | is_instrip;
      flush_next_q <= f_last & f_right;
      sent_q <= sent_q | sends;
      prev_sendable_q <= is_instrip | (is_left & (overlap_q != 2'd0)) | (is_right & (overlap_q != 2'd2));
      prev_instrip_q <= is_instrip;
      prev_col_q <= col_q;
      prev_left_q <= f_left;
      prev_right_q <= f_right;
      prev_last_q <= last_instrip;
    end
  end

  // row structure, learnt from the strip's first row and replayed by the passes without input
  always_ff @(posedge state_gclk) begin
    if ((pass_q == FILL) & ~flush_slot) begin
      if (pos_q == 9'd0) begin
        left_q <= f_overlap;
      end
      if (is_instrip) begin
        body_end_q <= pos_q + 9'd1;
      end
      if (f_last) begin
        row_end_q <= pos_q;
        right_edge_q <= f_right;
      end
    end
  end

  // slot command
  lfr_clock_gate u_cg_cmd (.clk(clk), .en(slot_go), .scan_en(scan_en), .gclk(cmd_gclk));

  always_ff @(posedge cmd_gclk) begin
    cmd_input <= input_pass & ~flush_slot;
    cmd_instrip <= is_instrip;
    cmd_odd <= col_q[0];
    cmd_addr <= col_q[7:1];
    cmd_read <= is_instrip & ~col_q[0] & output_pass;
    cmd_write <= is_instrip & (col_q[0] | last_instrip) & input_pass;
    cmd_seam_left <= is_left;
    cmd_seam_right <= is_right;
    cmd_seam_index <= overlap_q;
    cmd_send <= sends;
    cmd_edge <= first_row_q | (pass_q == LAST) | prev_left_q | prev_right_q;
    cmd_tile_col <= prev_col_q[7:3];
    cmd_flags[0] <= prev_instrip_q & output_pass;
    cmd_flags[1] <= ~sent_q;
    cmd_flags[2] <= send_last;
    cmd_flags[3] <= prev_left_q;
    cmd_flags[4] <= prev_right_q;
    cmd_flags[5] <= (pass_q == FLUSH_A) | (pass_q == FLUSH_B);
    cmd_flags[6] <= first_row_q;
    cmd_flags[7] <= pass_q == FLUSH_B;
    cmd_flags[8] <= (pass_q == FLUSH_B) & frame_last_q;
    cmd_lf_flags[0] <= prev_instrip_q & output_pass & (prev_col_q == 8'd0);
    cmd_lf_flags[1] <= prev_last_q & output_pass;
    cmd_lf_flags[2] <= prev_last_q & (pass_q == LAST);
    cmd_lf_flags[3] <= prev_last_q & (pass_q == LAST) & frame_last_q;
    tile_row <= row_q[7:3];
  end

  // the tile row cache reloads at the first slot of every eighth smoothed row
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_load <= 1'b0;
    end else begin
      tile_load <= slot_go & output_pass & (pos_q == 9'd0) & ~flush_slot & (row_q[2:0] == 3'd0);
    end
  end

  assign busy = (phase_q != 2'd3) | go_next | slot_go | cmd_go | tile_load | st_credit | credit_q;

endmodule
