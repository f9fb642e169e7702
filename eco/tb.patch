--- a/tb/lfr_tb.sv
+++ b/tb/lfr_tb.sv
@@ -3,11 +3,12 @@
 module lfr_tb;
 
   localparam int LF_IN_MAX  = 16384;
-  localparam int TF_MAX     = 8192;
+  localparam int TF_MAX     = 32768;
   localparam int LF_OUT_MAX = 16384;
-  localparam int PV_MAX     = 131072;
-  localparam int FRAME_MAX  = 24;
-  localparam int CFG_REGS   = 23;
+  localparam int PV_MAX     = 12 * LF_OUT_MAX;
+  localparam int FRAME_MAX  = 48;
+  localparam int CFG_REGS   = 24;
+  localparam int CFG_SMOOTH = 23;
   localparam int MAP_BEATS  = 512;
   localparam int STRIP      = 256;
 
@@ -18,6 +19,8 @@
   localparam int MAX_REPORTS   = 20;
   localparam int MAX_ERRORS    = 200;
   localparam int ROW_STEPS     = 40;
+  localparam int SKIP_STEPS    = 16;
+  localparam int SKIP_WINDOW   = 22;
 
   // rst_n reaches the port flops through the pin and distribution registers,
   // so outputs are judged only from this many reset edges on
@@ -26,10 +29,11 @@
   localparam logic [11:0] ADDR_CTRL       = 12'h000;
   localparam logic [11:0] ADDR_STATUS     = 12'h004;
   localparam logic [11:0] ADDR_ID         = 12'h008;
+  localparam logic [11:0] ADDR_SMOOTH     = 12'h038;
   localparam logic [11:0] ADDR_LF_IN_CNT  = 12'h080;
   localparam logic [11:0] ADDR_LF_OUT_CNT = 12'h084;
   localparam logic [11:0] ADDR_PV_OUT_CNT = 12'h088;
-  localparam logic [31:0] ID_VALUE        = 32'h4C46_5201;
+  localparam logic [31:0] ID_VALUE        = 32'h4C46_5202;
 
   localparam logic [31:0] STATUS_IDLE     = 32'h1;
   localparam logic [31:0] STATUS_PENDING  = 32'h2;
@@ -229,6 +233,7 @@
   // register map
 
   function automatic logic [11:0] cfg_addr(int i);
+    if (i == CFG_SMOOTH) return ADDR_SMOOTH;
     if (i < 3) return 12'h010 + 12'(4 * i);
     if (i < 6) return 12'h020 + 12'(4 * (i - 3));
     if (i < 8) return 12'h030 + 12'(4 * (i - 6));
@@ -236,6 +241,7 @@
   endfunction
 
   function automatic logic [31:0] cfg_mask(int i);
+    if (i == CFG_SMOOTH) return 32'h0000_0001;
     return (i < 8) ? 32'h0000_FFFF : 32'h0000_0FFF;
   endfunction
 
@@ -248,12 +254,14 @@
       3, 4, 5: return 32'h0100;
       6:       return 32'h0000;
       7:       return 32'h4000;
+      CFG_SMOOTH: return 32'h0;
       default: return {20'h0, UPW_RESET[12 * (i - 8) +: 12]};
     endcase
   endfunction
 
   function automatic string cfg_name(int i);
     string names [8] = '{"DQ_X", "DQ_Y", "DQ_B", "INV_X", "INV_Y", "INV_B", "CFL_X", "CFL_B"};
+    if (i == CFG_SMOOTH) return "SMOOTH";
     if (i < 8) return names[i];
     return $sformatf("UPW%0d", i - 8);
   endfunction
@@ -909,13 +917,9 @@
 
   // runs
 
-  task automatic run_workload();
-    int f = load_case("workload");
-    int k, sw, h, base, first, stop, worst, lat, late;
-    real lf_rate, pv_rate;
-
-    run_frames(f, f);
-    finish_traffic();
+  task automatic inner_timing(input int f, output real lf_rate, output real pv_rate, output int worst, output int late,
+                              output int first, output int stop);
+    int k, sw, h, base, lat;
 
     // whole rows of the middle strip, without its first and last three rows
     k = strips_of(frame_w[f]) / 2;
@@ -943,6 +947,16 @@
             if (lat > 10) late++;
           end
     end
+  endtask
+
+  task automatic run_workload();
+    int f = load_case("workload");
+    int first, stop, worst, late;
+    real lf_rate, pv_rate;
+
+    run_frames(f, f);
+    finish_traffic();
+    inner_timing(f, lf_rate, pv_rate, worst, late, first, stop);
 
     $display("FIGURE lf_cycles_per_pixel %0.2f", lf_rate);
     $display("FIGURE full_start_ns %0.2f", edge_ns(lf_out_at[first]));
@@ -1056,7 +1070,7 @@
   endtask
 
   task automatic run_apb();
-    logic [11:0] unmapped [12] = '{12'h00C, 12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h07C,
+    logic [11:0] unmapped [12] = '{12'h00C, 12'h01C, 12'h02C, 12'h098, 12'h03C, 12'h07C,
                                    12'h08C, 12'h090, 12'h100, 12'h800, 12'hFFC, 12'h011};
     logic [11:0] read_only [5] = '{ADDR_STATUS, ADDR_ID, ADDR_LF_IN_CNT, ADDR_LF_OUT_CNT, ADDR_PV_OUT_CNT};
     logic [31:0] data, status;
@@ -1490,6 +1504,180 @@
     finish_traffic();
   endtask
 
+  // smoothing skip
+
+  function automatic int last_beat(int f);
+    return frame_lf_in_first[f] + frame_lf_in_count[f] - 1;
+  endfunction
+
+  // SKIP alternates over four widths, and each frame's SMOOTH is written while the frame before
+  // it is in flight
+  task automatic skip_alternate();
+    int wide = load_case("skip_wide");
+    int last;
+    void'(load_case("w259"));
+    void'(load_case("tiny_skip"));
+    last = load_case("frame_a");
+
+    program_frame(wide);
+    write_start();
+    wait_start_taken();
+    program_frame(wide + 1);
+    write_start();
+    apb_expect(ADDR_STATUS, STATUS_OPEN | STATUS_PENDING, 32'h7, " (STATUS with skip_wide open and w259's START pending)");
+    apb_write(ADDR_SMOOTH, 32'h1, 1'b1);
+    apb_expect(ADDR_SMOOTH, 32'h0, 32'hFFFF_FFFF, " (SMOOTH after a write refused while START was pending)");
+    for (int f = wide + 2; f <= last; f++) begin
+      wait_start_taken();
+      program_frame(f);
+      write_start();
+    end
+    finish_traffic();
+  endtask
+
+  // Each START is written while the frame before it has all its input in and its outputs held.
+  // A SMOOTH write of the old SKIP then meets the release of those outputs, stepped a clk cycle
+  // at a time, so that it lands before, in and after the cycle in which the START takes effect.
+  // A refused write leaves the new SKIP in the shadow set, a taken one the old, and the frame
+  // must be computed with the new SKIP either way.
+  task automatic skip_boundary();
+    int p, q, drain, released, lead, offset;
+    int refused = 0, taken = 0;
+    logic [31:0] rdata;
+    logic err;
+
+    // drain of a held frame, from the release of its outputs to its last preview sample
+    p = load_case("tiny_skip");
+    block_outputs_at = last_beat(p);
+    program_changes(p);
+    write_start();
+    while (lf_in_next <= last_beat(p)) @(posedge clk);
+    repeat (300) @(posedge clk);
+    released = cycle;
+    outputs_blocked = 1'b0;
+    while (pv_next < frame_pv_first[p] + frame_pv_count[p]) @(posedge clk);
+    drain = pv_out_at[pv_next - 1] - released;
+    lead = (drain + 300) / 5;
+
+    p = load_case("tiny");
+    block_outputs_at = last_beat(p);
+    program_changes(p);
+    write_start();
+
+    for (int step = 0; step < SKIP_STEPS; step++) begin
+      wait_start_taken();
+      while (lf_in_next <= last_beat(p)) @(posedge clk);
+      q = load_case((step % 2 == 0) ? "tiny_skip" : "tiny");
+      block_outputs_at = (step < SKIP_STEPS - 1) ? last_beat(q) : -1;
+      program_changes(q);
+      write_start();
+      apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, " (STATUS with a START written and the outputs held)");
+
+      @(negedge pclk);
+      offset = 5 * lead + SKIP_WINDOW - drain - step;
+      fork
+        begin
+          repeat (lead) @(negedge pclk);
+          apb_transfer(1'b1, ADDR_SMOOTH, 32'(frame_cfg[p][CFG_SMOOTH]), rdata, err);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          outputs_blocked = 1'b0;
+        end
+      join
+      if (err === 1'b1) refused++;
+      else begin
+        taken++;
+        shadow_model[CFG_SMOOTH] = 32'(frame_cfg[p][CFG_SMOOTH]);
+      end
+      apb_expect(ADDR_SMOOTH, shadow_model[CFG_SMOOTH], 32'hFFFF_FFFF,
+                 $sformatf(" (SMOOTH after a write %0s with the outputs released %0d cycles before it)",
+                           err === 1'b1 ? "refused" : "taken", 5 * lead - offset));
+      p = q;
+    end
+    finish_traffic();
+    $display("SMOOTH writes around START: %0d refused, %0d taken", refused, taken);
+    if (refused == 0 || taken == 0)
+      report("the SMOOTH writes did not straddle the cycle in which START takes effect");
+  endtask
+
+  // an APB reset halfway through a skipped frame keeps SKIP in both sets
+  task automatic skip_apb_reset();
+    int f = load_case("tiny_skip");
+    int g = load_case("tiny_skip");
+    program_changes(f);
+    lf_in_limit = frame_lf_in_first[f] + 9;
+    write_start();
+    while (lf_in_next < lf_in_limit) @(posedge clk);
+    @(negedge pclk);
+    apb_reset();
+    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH after an APB reset in a skipped frame)");
+    lf_in_limit = LF_IN_MAX;
+    wait_start_taken();
+    program_changes(g);
+    write_start();
+    finish_traffic();
+  endtask
+
+  // a core reset halfway through a skipped frame clears SKIP, so the next frame is smoothed
+  // without a SMOOTH write
+  task automatic skip_core_reset();
+    int f = load_case("tiny_skip");
+    int g;
+    program_changes(f);
+    lf_in_limit = frame_lf_in_first[f] + 9;
+    write_start();
+    while (lf_in_next < lf_in_limit) @(posedge clk);
+    core_reset();
+    lf_in_limit = LF_IN_MAX;
+    check_reset_registers("after a core reset in a skipped frame");
+    clear_cases();
+    g = load_case("tiny");
+    program_changes(g);
+    write_start();
+    finish_traffic();
+  endtask
+
+  // the workload's frame with SKIP set and then without, whose timing must match
+  task automatic skip_timing();
+    int s = load_case("workload_skip");
+    int n = load_case("workload");
+    int first, stop, worst, late, skip_worst, skip_late;
+    real lf_rate, pv_rate, skip_lf_rate, skip_pv_rate;
+
+    run_frames(s, n);
+    finish_traffic();
+    inner_timing(s, skip_lf_rate, skip_pv_rate, skip_worst, skip_late, first, stop);
+    inner_timing(n, lf_rate, pv_rate, worst, late, first, stop);
+
+    $display("FIGURE skip_lf_cycles_per_pixel %0.2f", skip_lf_rate);
+    $display("FIGURE skip_preview_cycles_per_sample %0.2f", skip_pv_rate);
+    $display("FIGURE skip_preview_latency_cycles %0.2f", real'(skip_worst));
+    if (skip_lf_rate != lf_rate || skip_pv_rate != pv_rate || skip_worst != worst)
+      report($sformatf("with SKIP set: %0.2f cycles per LF pixel, %0.2f per preview sample, preview latency %0d; without: %0.2f, %0.2f, %0d",
+                       skip_lf_rate, skip_pv_rate, skip_worst, lf_rate, pv_rate, worst));
+    if (skip_late > 0)
+      report($sformatf("%0d preview samples of a skipped frame left more than 10 cycles after their window, worst %0d",
+                       skip_late, skip_worst));
+  endtask
+
+  task automatic run_skip();
+    check_reset_registers("after reset");
+    apb_write(ADDR_SMOOTH, 32'hFFFF_FFFF);
+    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH all ones)");
+    apb_write(ADDR_SMOOTH, 32'hFFFF_FFFE);
+    apb_expect(ADDR_SMOOTH, 32'h0, 32'hFFFF_FFFF, " (SMOOTH all ones but SKIP)");
+    apb_write(ADDR_SMOOTH, 32'h1);
+    apb_expect(ADDR_SMOOTH, 32'h1, 32'hFFFF_FFFF, " (SMOOTH with SKIP alone)");
+    shadow_model[CFG_SMOOTH] = 32'h1;
+
+    skip_alternate();
+    skip_boundary();
+    skip_apb_reset();
+    skip_core_reset();
+    skip_timing();
+  endtask
+
   // main
 
   initial begin
@@ -1508,6 +1696,7 @@
     else if (test_name == "resets") watchdog_ns = 300000.0;
     else if (test_name == "tiles") watchdog_ns = 300000.0;
     else if (test_name == "rows") watchdog_ns = 100000.0;
+    else if (test_name == "skip") watchdog_ns = 600000.0;
     else begin
       $display("ERROR unknown test %s", test_name);
       $display("BENCH FAIL");
@@ -1541,6 +1730,7 @@
     else if (test_name == "resets") run_resets();
     else if (test_name == "tiles") run_tiles();
     else if (test_name == "rows") run_rows();
+    else if (test_name == "skip") run_skip();
     end_run();
   end
 
