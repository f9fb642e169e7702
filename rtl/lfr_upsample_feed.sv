module lfr_upsample_feed (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [9:0] head,
  input  logic       take,
  output logic [7:0] read_select,
  output logic [7:0] available,
  output logic       ready,
  output logic       completing,
  output logic       carries_lf,
  output logic [3:0] out_flags,
  output logic       skipping,
  output logic       load,
  output logic [1:0] load_mode,
  output logic [7:0] load_select,
  output logic       popped,
  output logic       popping,
  output logic       active
);

  typedef enum logic [2:0] {
    ROW_START,
    PEEK_ZERO,
    POP,
    COPY_FOUR,
    COPY_TWO
  } state_t;

  typedef enum logic [1:0] {
    DO_PEEK,
    DO_POP,
    DO_COPY_FOUR,
    DO_COPY_TWO
  } action_t;

  state_t     state;
  action_t    action;
  logic [7:0] index;
  logic [2:0] entries;
  logic       row_completes;
  logic [1:0] copies;
  logic       strip_last;
  logic       frame_last;
  logic       row_end;
  state_t     after_pop;

  logic       head_row_first;
  logic       head_peek;
  logic       head_single;
  logic       head_row_last;
  logic [1:0] head_copies;
  logic       head_completes;
  logic       head_lf;
  logic       head_strip_last;
  logic       head_frame_last;

  assign head_row_first = head[0];
  assign head_peek = head[1];
  assign head_single = head[2];
  assign head_row_last = head[3];
  assign head_copies = head[5:4];
  assign head_completes = head[6];
  assign head_lf = head[7];
  assign head_strip_last = head[8];
  assign head_frame_last = head[9];

  // next window entry of the row
  always_comb begin
    action = DO_POP;
    index = read_select;
    ready = 1'b0;
    case (state)
      ROW_START: begin
        if (head_peek) begin
          action = DO_PEEK;
          if (head_single) begin
            ready = available[0];
          end else begin
            index = {read_select[6:0], read_select[7]};
            ready = available[1];
          end
        end else begin
          ready = available[0];
        end
      end
      PEEK_ZERO: begin
        action = DO_PEEK;
        ready = available[0];
      end
      POP: begin
        ready = available[0];
      end
      COPY_FOUR: begin
        action = DO_COPY_FOUR;
        ready = 1'b1;
      end
      default: begin
        action = DO_COPY_TWO;
        ready = 1'b1;
      end
    endcase
  end

  // the entry count still holds the previous row until the first take
  assign completing = state != ROW_START && row_completes && entries >= 3'd4;
  assign carries_lf = action == DO_POP && head_lf;

  always_comb begin
    row_end = 1'b0;
    if (action == DO_POP) begin
      row_end = head_row_last && head_copies == 2'd0;
    end else if (action == DO_COPY_FOUR) begin
      row_end = copies == 2'd1;
    end else if (action == DO_COPY_TWO) begin
      row_end = 1'b1;
    end
  end

  always_comb begin
    out_flags[0] = state != ROW_START && entries == 3'd4;
    out_flags[1] = row_end;
    if (action == DO_POP) begin
      out_flags[2] = row_end && head_strip_last;
      out_flags[3] = row_end && head_frame_last;
    end else begin
      out_flags[2] = row_end && strip_last;
      out_flags[3] = row_end && frame_last;
    end
  end

  always_comb begin
    if (!head_row_last) begin
      after_pop = POP;
    end else if (head_copies == 2'd0) begin
      after_pop = ROW_START;
    end else begin
      after_pop = COPY_FOUR;
    end
  end

  // row position
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ROW_START;
      entries <= '0;
      read_select <= 8'd1;
    end else if (take) begin
      case (state)
        ROW_START: begin
          if (head_peek) begin
            state <= PEEK_ZERO;
          end else begin
            state <= after_pop;
          end
        end
        PEEK_ZERO: begin
          state <= POP;
        end
        POP: begin
          state <= after_pop;
        end
        COPY_FOUR: begin
          if (copies == 2'd2) begin
            state <= COPY_TWO;
          end else begin
            state <= ROW_START;
          end
        end
        default: begin
          state <= ROW_START;
        end
      endcase
      if (state == ROW_START) begin
        entries <= 3'd1;
      end else if (entries != 3'd5) begin
        entries <= entries + 3'd1;
      end
      if (action == DO_POP) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
    end
  end

  // queue fill as a thermometer code, bit n set while more than n entries wait
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= '0;
    end else if (push && !(take && action == DO_POP)) begin
      available <= {available[6:0], 1'b1};
    end else if (!push && take && action == DO_POP) begin
      available <= {1'b0, available[7:1]};
    end
  end

  assign skipping = take && !completing;

  // row properties, taken from the first and last entries
  always_ff @(posedge clk) begin
    if (take && state == ROW_START) begin
      row_completes <= head_completes;
    end
    if (take && action == DO_POP && head_row_last) begin
      copies <= head_copies;
      strip_last <= head_strip_last;
      frame_last <= head_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
      popped <= 1'b0;
    end else begin
      load <= take;
      popped <= popping;
    end
  end

  // popped at the next edge, for the front end's zone
  assign popping = take && action == DO_POP;

  // A take needs ready, which needs a waiting entry or a copy state. The
  // peek case of ready is left out to keep the head entry off this path.
  assign active = available[0] || state == COPY_FOUR || state == COPY_TWO || load;

  always_ff @(posedge clk) begin
    if (!rst && take && state == ROW_START) begin
      assert (head_row_first) else $error("window row does not start at a row_first entry");
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      load_select <= index;
      if (action == DO_COPY_FOUR) begin
        load_mode <= 2'd1;
      end else if (action == DO_COPY_TWO) begin
        load_mode <= 2'd2;
      end else begin
        load_mode <= 2'd0;
      end
    end
  end

endmodule
