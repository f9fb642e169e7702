module lfr_apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  logic        psel_q;
  logic        penable_q;
  logic        req;
  logic        req_next;
  logic        idle;
  logic        ack_sync;
  logic        start;
  logic        finish;
  logic        hold_gclk;
  logic        reply_gclk;

  logic        req_sync;
  logic        ack;
  logic        go;
  logic        take;
  logic        abort;
  logic        begin_access;
  logic        handshake_gclk;
  logic        result_gclk;
  logic [31:0] result_rdata;
  logic        result_err;

  // apb side
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
  end

  assign start = psel_q && penable_q && idle && !prst;
  assign finish = req && ack_sync && !prst;

  always_comb begin
    req_next = req;
    if (finish)
      req_next = 1'b0;
    if (start)
      req_next = 1'b1;
    if (prst)
      req_next = 1'b0;
  end

  // The input flops still show the finished access phase in the cycle after
  // pready. ack_sync is high through that cycle, so idle stays low and no second
  // request starts. The same rule holds back a new access after prst until the
  // acknowledge of a cut access has fallen.
  always_ff @(posedge pclk) begin
    req <= req_next;
    idle <= !req_next && !ack_sync;
  end

  // address, data and direction hold registers, not cleared by prst
  lfr_clock_gate u_hold_gate (
    .clk(pclk),
    .en(idle),
    .scan_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    acc_write <= apb_pwrite;
    acc_addr <= apb_paddr;
    acc_wdata <= apb_pwdata;
  end

  // reply
  lfr_clock_gate u_reply_gate (
    .clk(pclk),
    .en(req || apb_pready || prst),
    .scan_en(scan_en),
    .gclk(reply_gclk)
  );

  always_ff @(posedge reply_gclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish && result_err;
      if (finish)
        apb_prdata <= result_rdata;
    end
  end

  lfr_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  // core side
  lfr_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign begin_access = req_sync && !ack && !go && !take;

  // The handshake flops have no reset, so that the bridge keeps answering during
  // a core reset. Once req is low they clear within four cycles from any state.
  lfr_clock_gate u_handshake_gate (
    .clk(clk),
    .en(req_sync || go || acc_valid || take || ack),
    .scan_en(scan_en),
    .gclk(handshake_gclk)
  );

  always_ff @(posedge handshake_gclk) begin
    go <= begin_access;
    acc_valid <= begin_access && !rst;
    take <= go;
    abort <= !acc_valid || rst;
    if (take)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // rst_regs is cycle-aligned with rst, so an access that lfr_regs took while in
  // reset is answered here as refused
  lfr_clock_gate u_result_gate (
    .clk(clk),
    .en(take),
    .scan_en(scan_en),
    .gclk(result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (abort) begin
      result_rdata <= '0;
      result_err <= 1'b1;
    end else begin
      result_rdata <= acc_rdata;
      result_err <= acc_err;
    end
  end

endmodule
