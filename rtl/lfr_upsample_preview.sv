module lfr_upsample_preview #(
  parameter int DEPTH = 19
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        allocate,
  input  logic [23:0] write_data,
  input  logic        pv_out_ready,
  output logic        pv_out_valid,
  output logic [15:0] pv_out_data,
  output logic [1:0]  pv_out_chan,
  output logic [1:0]  pv_out_phase,
  output logic [3:0]  pv_out_flags,
  output logic        pv_out_fire,
  output logic        pv_frame_done,
  output logic [4:0]  read_count,
  output logic        busy
);

  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0] write_select;
  logic [INDEX-1:0] write_index;
  logic [4:0]       write_count;
  logic             filled;
  logic [INDEX-1:0] read_index;
  (* keep *) logic [INDEX-1:0] read_index_next;
  (* keep *) logic [4:0]       read_count_next;
  (* keep *) logic             nonempty;
  logic             valid_q;
  logic             load;
  logic             take;
  logic             gclk_out;
  logic [23:0]      entry [DEPTH];
  (* keep *) logic [23:0] head;

  // entry select is registered the cycle before the write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
      write_index <= '0;
      write_count <= '0;
      filled <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        write_select[e] <= allocate && write_index == e;
      end
      if (allocate) begin
        if (write_index == INDEX'(DEPTH - 1)) begin
          write_index <= '0;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end
      if (|write_select) begin
        write_count <= write_count + 5'd1;
      end
      filled <= |write_select;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        gclk;
    logic [23:0] stored;

    lfr_clock_gate u_gate (
      .clk     (clk),
      .en      (write_select[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // pv_out_ready reaches only the port register load and the read pointer, through one
  // gate. The kept signals hold the rest of each cone apart, because synthesis takes every
  // input as early and would otherwise put the pin at the start of a chain.
  assign nonempty = write_count != read_count;
  assign load = !valid_q || pv_out_ready;
  assign take = load && nonempty;
  assign head = entry[read_index];
  assign read_count_next = read_count + 5'd1;
  assign read_index_next = read_index == INDEX'(DEPTH - 1) ? '0 : read_index + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_count <= '0;
      valid_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= nonempty;
      end
      if (take) begin
        read_count <= read_count_next;
        read_index <= read_index_next;
      end
    end
  end

  // the port register can only load while it is full or a write has just landed
  lfr_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid_q | filled),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (take) begin
      pv_out_data <= head[15:0];
    end
  end

  // The tags are control outputs, so they take the reset and stay off the gated bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      {pv_out_flags, pv_out_phase, pv_out_chan} <= '0;
    end else if (take) begin
      {pv_out_flags, pv_out_phase, pv_out_chan} <= head[23:16];
    end
  end

  // The port is shut from the first edge of a core reset. What the queue does until the
  // unit reset arrives is cleared by it.
  assign pv_out_valid = valid_q & !rst_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_out_fire <= 1'b0;
      pv_frame_done <= 1'b0;
    end else begin
      pv_out_fire <= pv_out_valid && pv_out_ready;
      pv_frame_done <= pv_out_valid && pv_out_ready && pv_out_flags[3];
    end
  end

  // A waiting sample keeps the output gate open. Without one the queue is
  // empty, apart from the cycle after a write, which sets filled.
  assign busy = allocate || write_select != '0 || filled || valid_q || pv_out_fire;

endmodule
