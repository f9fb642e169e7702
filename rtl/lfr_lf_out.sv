module lfr_lf_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        lfq_push,
  input  logic [47:0] lfq_data,
  input  logic [15:0] lfq_tile,
  input  logic [3:0]  lfq_flags,
  input  logic        lf_out_ready,
  output logic        lfq_credit,
  output logic        lf_out_valid,
  output logic [47:0] lf_out_data,
  output logic [15:0] lf_out_tile,
  output logic [3:0]  lf_out_flags,
  output logic        lf_frame_done,
  output logic        lf_out_fire,
  output logic        busy
);

  logic        valid_q;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [67:0] entry [4];
  logic [67:0] incoming;
  (* keep *) logic        empty;
  (* keep *) logic [67:0] head;
  logic        load;
  logic        take;
  logic        gclk_queue;
  logic        gclk_out;

  assign incoming = {lfq_flags, lfq_tile, lfq_data};
  // lf_out_ready reaches only the port register load and the read pointer, through one
  // gate, with the kept signals holding the rest of each cone apart
  assign empty = write_pointer == read_pointer;
  assign head = empty ? incoming : entry[read_pointer[1:0]];
  assign load = !valid_q || lf_out_ready;
  assign take = load && (!empty || lfq_push);

  // every push is written, and an empty queue also passes it straight to the port
  lfr_clock_gate u_gate_queue (
    .clk     (clk),
    .en      (lfq_push),
    .scan_en (scan_en),
    .gclk    (gclk_queue)
  );

  always_ff @(posedge gclk_queue) begin
    entry[write_pointer[1:0]] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid_q <= 1'b0;
    end else begin
      if (lfq_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        valid_q <= !empty || lfq_push;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  lfr_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid_q | lfq_push),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (take) begin
      {lf_out_tile, lf_out_data} <= head[63:0];
    end
  end

  // The flags are control outputs, so they take the reset and stay off the gated bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      lf_out_flags <= '0;
    end else if (take) begin
      lf_out_flags <= head[67:64];
    end
  end

  // The port is shut from the first edge of a core reset. What the queue does until the
  // unit reset arrives is cleared by it.
  assign lf_out_valid = valid_q & !rst_port;

  // a credit goes back when a pixel leaves the port
  always_ff @(posedge clk) begin
    if (rst) begin
      lf_out_fire <= 1'b0;
      lf_frame_done <= 1'b0;
    end else begin
      lf_out_fire <= lf_out_valid && lf_out_ready;
      lf_frame_done <= lf_out_valid && lf_out_ready && lf_out_flags[3];
    end
  end

  assign lfq_credit = lf_out_fire;

  // The queue is empty whenever valid_q is low, so lf_out_ready moves nothing then. A
  // waiting pixel keeps busy high, because its handshake can complete in any cycle.
  assign busy = scan_en | lfq_push | valid_q | lf_out_fire | lf_frame_done;

endmodule
