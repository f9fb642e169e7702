`timescale 1ns/1ps

module tb_lf_out;

  parameter int CYCLES = 40000;
  parameter int SEED = 1;
  // bad input: the gated copy's clock decision leaves out the lf_out_valid term of busy
  parameter bit DROP_VALID = 1'b0;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_ahead = 1'b1;
  logic        scan_en = 1'b0;
  logic        lfq_push = 1'b0;
  logic [47:0] lfq_data = '0;
  logic [15:0] lfq_tile = '0;
  logic [3:0]  lfq_flags = '0;
  logic        lf_out_ready = 1'b0;

  // free copy
  logic        free_credit;
  logic        free_valid;
  logic [47:0] free_data;
  logic [15:0] free_tile;
  logic [3:0]  free_flags;
  logic        free_frame_done;
  logic        free_fire;
  logic        free_busy;

  // gated copy
  logic        gated_credit;
  logic        gated_valid;
  logic [47:0] gated_data;
  logic [15:0] gated_tile;
  logic [3:0]  gated_flags;
  logic        gated_frame_done;
  logic        gated_fire;
  logic        gated_busy;
  logic        decision;
  logic        rebuilt;
  logic        gated_open;
  logic        gated_clk;

  lfr_lf_out u_free (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .rst_port(1'b0),
    .scan_en(scan_en),
    .lfq_push(lfq_push),
    .lfq_data(lfq_data),
    .lfq_tile(lfq_tile),
    .lfq_flags(lfq_flags),
    .lf_out_ready(lf_out_ready),
    .lfq_credit(free_credit),
    .lf_out_valid(free_valid),
    .lf_out_data(free_data),
    .lf_out_tile(free_tile),
    .lf_out_flags(free_flags),
    .lf_frame_done(free_frame_done),
    .lf_out_fire(free_fire),
    .busy(free_busy)
  );

  lfr_lf_out u_gated (
    .clk(gated_clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .rst_port(1'b0),
    .scan_en(scan_en),
    .lfq_push(lfq_push),
    .lfq_data(lfq_data),
    .lfq_tile(lfq_tile),
    .lfq_flags(lfq_flags),
    .lf_out_ready(lf_out_ready),
    .lfq_credit(gated_credit),
    .lf_out_valid(gated_valid),
    .lf_out_data(gated_data),
    .lf_out_tile(gated_tile),
    .lf_out_flags(gated_flags),
    .lf_frame_done(gated_frame_done),
    .lf_out_fire(gated_fire),
    .busy(gated_busy)
  );

  // busy rebuilt from the ports, so that one term can be left out
  assign rebuilt = scan_en | lfq_push | (gated_valid & ~DROP_VALID) | gated_fire | gated_frame_done;
  assign decision = rst | (DROP_VALID ? rebuilt : gated_busy);

  // the zone gate: a latch open while clk is low, as in the clock gate cell
  always_latch begin
    if (!clk) gated_open = decision;
  end

  assign gated_clk = clk & gated_open;

  always #0.5 clk = ~clk;

  int          errors = 0;
  int          credits = 4;
  int          cycle = 0;
  int          busy_low = 0;
  int          counted = 0;
  int          last_busy = 0;
  int          pushed = 0;
  int          taken = 0;
  int          push_pct;
  int          ready_pct;
  logic [67:0] sent [$];
  logic [67:0] head;
  int          state = SEED;

  function automatic int draw(input int range);
    return int'($unsigned($random(state)) % range);
  endfunction

  task automatic report(input string text);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // every output of both copies, every cycle
  always @(negedge clk) begin
    if (!rst) begin
      if ({free_credit, free_valid, free_data, free_tile, free_flags, free_frame_done, free_fire, free_busy}
          !== {gated_credit, gated_valid, gated_data, gated_tile, gated_flags, gated_frame_done, gated_fire, gated_busy})
        report($sformatf("lockstep: free valid %b data %h tile %h flags %h fire %b done %b busy %b, gated %b %h %h %h %b %b %b",
                         free_valid, free_data, free_tile, free_flags, free_fire, free_frame_done, free_busy,
                         gated_valid, gated_data, gated_tile, gated_flags, gated_fire, gated_frame_done, gated_busy));
      if (!DROP_VALID && rebuilt !== gated_busy) report("busy differs from its rebuilt terms");
    end
  end

  // queue order, on the free copy
  always @(posedge clk) begin
    if (!rst && free_valid && lf_out_ready) begin
      if (sent.size() == 0) begin
        report("pixel taken with none sent");
      end else begin
        head = sent.pop_front();
        if ({free_flags, free_tile, free_data} !== head)
          report($sformatf("pixel %0d: %h, expected %h", taken, {free_flags, free_tile, free_data}, head));
      end
      taken++;
    end
    if (!rst && lfq_push) begin
      sent.push_back({lfq_flags, lfq_tile, lfq_data});
      pushed++;
    end
  end

  // stimulus: push within the four credits, ready at a rate that changes every 500 cycles
  initial begin
    repeat (4) @(negedge clk);
    rst_ahead = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 500 == 0) begin
        push_pct = draw(5) * 25;
        ready_pct = draw(5) * 25;
      end
      if (free_credit) credits++;
      lfq_push = credits > 0 && draw(100) < push_pct;
      if (lfq_push) credits--;
      lfq_data = {$random(state), $random(state)};
      lfq_tile = $random(state);
      lfq_flags = $random(state);
      lf_out_ready = draw(100) < ready_pct;
      if (gated_busy) last_busy = cycle;
      else busy_low++;
      counted++;
      @(negedge clk);
    end

    // drain, then stay idle
    lfq_push = 1'b0;
    lf_out_ready = 1'b1;
    repeat (200) begin
      if (gated_busy) last_busy = cycle;
      else busy_low++;
      counted++;
      cycle++;
      @(negedge clk);
    end
    if (cycle - last_busy < 100) report("busy still high at the end");
    if (sent.size() != 0 || pushed != taken) report($sformatf("%0d pushed, %0d taken", pushed, taken));
    $display("%0d pushed, %0d taken, busy low in %0d of %0d cycles (%.1f%%)", pushed, taken, busy_low, counted,
             100.0 * busy_low / counted);
    $display("%s", errors ? "LF OUT LOCKSTEP FAIL" : "LF OUT LOCKSTEP PASS");
    $finish;
  end

endmodule
