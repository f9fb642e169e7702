diff -ru a/tb/lfr_tb.sv b/tb/lfr_tb.sv
--- a/tb/lfr_tb.sv
+++ b/tb/lfr_tb.sv
@@ -21,6 +21,8 @@
   localparam int ROW_STEPS     = 40;
   localparam int SKIP_STEPS    = 16;
   localparam int SKIP_WINDOW   = 22;
+  localparam int EDGE_STEPS    = 24;
+  localparam int EDGE_WINDOW   = 24;
 
   // rst_n reaches the port flops through the pin and distribution registers,
   // so outputs are judged only from this many reset edges on
@@ -33,12 +35,16 @@
   localparam logic [11:0] ADDR_LF_IN_CNT  = 12'h080;
   localparam logic [11:0] ADDR_LF_OUT_CNT = 12'h084;
   localparam logic [11:0] ADDR_PV_OUT_CNT = 12'h088;
-  localparam logic [31:0] ID_VALUE        = 32'h4C46_5202;
+  localparam logic [31:0] ID_VALUE        = 32'h4C46_5203;
+  localparam logic [31:0] CTRL_START      = 32'h1;
+  localparam logic [31:0] CTRL_CLEAR      = 32'h2;
 
   localparam logic [31:0] STATUS_IDLE     = 32'h1;
   localparam logic [31:0] STATUS_PENDING  = 32'h2;
   localparam logic [31:0] STATUS_OPEN     = 32'h4;
   localparam logic [31:0] STATUS_MAP      = 32'h8;
+  localparam logic [31:0] STATUS_REFUSED  = 32'h10;
+  localparam logic [31:0] STATUS_RESET    = STATUS_IDLE | STATUS_REFUSED;
 
   localparam int CH_LF_IN  = 0;
   localparam int CH_TF_IN  = 1;
@@ -227,6 +233,9 @@
   real apb_setup_ns = 0.0;
   real apb_done_ns = 0.0;
 
+  // STATUS.REFUSED as the accesses and resets so far leave it
+  bit  refused_model = 1'b1;
+
   int  errors = 0;
   bit  finished = 1'b0;
 
@@ -505,6 +514,7 @@
         reset_fall_ns = $realtime + period_ns / 2.0;
       end
       rst_n = 1'b0;
+      refused_model = 1'b1;
       reset_left--;
     end else begin
       if (!rst_n) reset_rise_ns = $realtime + period_ns / 2.0;
@@ -764,6 +774,8 @@
     if ($isunknown(err) || (!write && $isunknown(rdata)))
       report($sformatf("APB %s of %h ended with unknown prdata %h or pslverr %b", write ? "write" : "read", addr, rdata, err));
     if (start && err === 1'b1) start_issued--;
+    if (err === 1'b1) refused_model = 1'b1;
+    else if (write && addr == ADDR_CTRL && wdata[1]) refused_model = 1'b0;
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -794,6 +806,14 @@
       report($sformatf("read of %h%s: expected %h, got %h (mask %h)", addr, what, want & mask, data & mask, mask));
   endtask
 
+  function automatic logic [31:0] with_refused(logic [31:0] status);
+    return status | (refused_model ? STATUS_REFUSED : 32'h0);
+  endfunction
+
+  task automatic expect_status(input logic [31:0] want, input logic [31:0] mask, input string what);
+    apb_expect(ADDR_STATUS, with_refused(want), mask | STATUS_REFUSED, {" (STATUS ", what, ")"});
+  endtask
+
   task automatic apb_reset();
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -853,6 +873,8 @@
     int polls = 0;
     do begin
       apb_read(ADDR_STATUS, status);
+      if (status[4] !== refused_model)
+        report($sformatf("STATUS %h while waiting for START to take effect, expected REFUSED %b", status, refused_model));
       if (++polls > 100000) fatal("START stays pending");
     end while (status[1]);
   endtask
@@ -882,13 +904,15 @@
     apb_read(ADDR_STATUS, status);
     if (status[2:0] !== 3'b001)
       report($sformatf("STATUS %h after the last frame, expected IDLE alone", status));
+    if (status[4] !== refused_model)
+      report($sformatf("STATUS %h after the last frame, expected REFUSED %b", status, refused_model));
     for (int f = frame_base; f < frame_count; f++)
       $display("frame %s: %0d x %0d, %0d LF pixels and %0d preview samples checked", frame_name[f],
                frame_w[f], frame_h[f], frame_lf_count[f], frame_pv_count[f]);
   endtask
 
   task automatic check_reset_registers(string when);
-    apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, {" (STATUS ", when, ")"});
+    apb_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, {" (STATUS ", when, ")"});
     apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {" (CTRL ", when, ")"});
     apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {" (ID ", when, ")"});
     for (int i = 0; i < CFG_REGS; i++)
@@ -1059,9 +1083,12 @@
     apb_read(ADDR_STATUS, status);
     if (status[2:0] !== 3'b110)
       report($sformatf("STATUS %h with frame_a open and frame_b's START written, expected pending and open", status));
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "after CLEAR with START pending");
     for (int i = 0; i < CFG_REGS; i++)
       apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
     write_start(1'b1);
+    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "after writes refused while START was pending");
     check_shadow("after writes while START pending");
 
     while (lf_in_next < lf_in_limit) @(posedge clk);
@@ -1094,19 +1121,21 @@
     check_shadow("after distinct writes");
 
     // read-only and unmapped addresses
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CLEAR)");
     foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
     foreach (unmapped[i]) begin
       apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
       apb_read(unmapped[i], data, 1'b1);
     end
-    apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after refused writes)");
+    apb_expect(ADDR_STATUS, STATUS_IDLE | STATUS_REFUSED, 32'hFFFF_FFFF, " (STATUS after refused writes)");
     apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after refused writes)");
     apb_expect(ADDR_LF_IN_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_IN_CNT after refused writes)");
     apb_expect(ADDR_LF_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_OUT_CNT after refused writes)");
     apb_expect(ADDR_PV_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (PV_OUT_CNT after refused writes)");
     check_shadow("after refused writes");
 
-    // CTRL without START
+    // CTRL without START, CLEAR included
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
     apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CTRL write without START)");
 
@@ -1115,10 +1144,10 @@
     g = load_case("idle");
     program_frame(f);
     write_start();
-    apb_expect(ADDR_STATUS, STATUS_OPEN, 32'hFFFF_FFFF, " (STATUS with a frame open and no map)");
+    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN), 32'hFFFF_FFFF, " (STATUS with a frame open and no map)");
     apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, " (CTRL after START)");
     write_start();
-    apb_expect(ADDR_STATUS, STATUS_OPEN | STATUS_PENDING, 32'hFFFF_FFFF, " (STATUS with START pending)");
+    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN | STATUS_PENDING), 32'hFFFF_FFFF, " (STATUS with START pending)");
     for (int i = 0; i < CFG_REGS; i++)
       apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
     write_start(1'b1);
@@ -1126,20 +1155,21 @@
 
     tf_in_enable = 1'b1;
     while (tf_next < frame_tf_first[f] + frame_tf_count[f]) @(posedge clk);
-    apb_expect(ADDR_STATUS, STATUS_OPEN | STATUS_PENDING | STATUS_MAP, 32'hFFFF_FFFF, " (STATUS with the map complete)");
+    apb_expect(ADDR_STATUS, with_refused(STATUS_OPEN | STATUS_PENDING | STATUS_MAP), 32'hFFFF_FFFF,
+               " (STATUS with the map complete)");
 
     // stop both outputs as the first frame's last sample is taken
     block_outputs_at = frame_lf_in_first[f] + frame_lf_in_count[f] - 1;
     lf_in_limit = frame_lf_in_first[g];
     lf_in_enable = 1'b1;
     while (lf_in_next < lf_in_limit) @(posedge clk);
-    apb_expect(ADDR_STATUS, STATUS_PENDING, 32'h7, " (STATUS with the first frame taken and its output held)");
+    expect_status(STATUS_PENDING, 32'h7, "with the first frame taken and its output held");
     if (pv_next >= frame_pv_first[g])
       report("the first frame left before its output was held");
     outputs_blocked = 1'b0;
     while (pv_next < frame_pv_first[g]) @(posedge clk);
     wait_start_taken();
-    apb_expect(ADDR_STATUS, STATUS_OPEN, 32'h7, " (STATUS once the second START took effect)");
+    expect_status(STATUS_OPEN, 32'h7, "once the second START took effect");
     lf_in_limit = LF_IN_MAX;
     finish_traffic();
     check_counters(f, g);
@@ -1289,6 +1319,7 @@
   task automatic reset_apb_alone();
     int f = load_case("frame_b");
     run_frames(f, f);
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
     for (int cut = 0; cut < 7; cut++) begin
       apb_cut(1'b1, (3 * cut + 1) % CFG_REGS, 32'h0000_6A00 + 32'(cut * 16'h0111), cut);
       apb_cut(1'b0, (3 * cut + 2) % CFG_REGS, 32'h0, cut);
@@ -1354,6 +1385,7 @@
     data = (32'h0000_5A5A ^ 32'(offset * 16'h0713)) & cfg_mask(reg_index);
     if (data == cfg_reset(reg_index)) data = ~data & cfg_mask(reg_index);
     prior = shadow_model[reg_index];
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
 
     @(negedge pclk);
     fork
@@ -1406,6 +1438,7 @@
       if (after_value !== cfg_reset(reg_index))
         report($sformatf("%s reads %h after a core reset (offset %0d)", cfg_name(reg_index), after_value, offset));
     end
+    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a core reset with REFUSED clear before it (offset %0d)", offset));
     if (err === 1'b1) sweep_refused++;
     else if (!write || after_value === data) sweep_taken++;
     else sweep_cleared++;
@@ -1445,6 +1478,7 @@
     logic err;
     bit done = 1'b0;
 
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
     @(negedge pclk);
     fork
       begin
@@ -1487,6 +1521,7 @@
         report($sformatf("%s reads %h, expected its reset value %h (step %0d)", cfg_name(i), value, cfg_reset(i), k));
       end
     end
+    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a core reset with REFUSED clear before it (step %0d)", k));
   endtask
 
   task automatic run_resets();
@@ -1524,9 +1559,11 @@
     wait_start_taken();
     program_frame(wide + 1);
     write_start();
-    apb_expect(ADDR_STATUS, STATUS_OPEN | STATUS_PENDING, 32'h7, " (STATUS with skip_wide open and w259's START pending)");
+    expect_status(STATUS_OPEN | STATUS_PENDING, 32'h7, "with skip_wide open and w259's START pending");
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
     apb_write(ADDR_SMOOTH, 32'h1, 1'b1);
     apb_expect(ADDR_SMOOTH, 32'h0, 32'hFFFF_FFFF, " (SMOOTH after a write refused while START was pending)");
+    expect_status(STATUS_PENDING, STATUS_PENDING, "after a SMOOTH write refused while START was pending");
     for (int f = wide + 2; f <= last; f++) begin
       wait_start_taken();
       program_frame(f);
@@ -1571,7 +1608,8 @@
       block_outputs_at = (step < SKIP_STEPS - 1) ? last_beat(q) : -1;
       program_changes(q);
       write_start();
-      apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, " (STATUS with a START written and the outputs held)");
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      expect_status(STATUS_PENDING, STATUS_PENDING, "with a START written, REFUSED cleared and the outputs held");
 
       @(negedge pclk);
       offset = 5 * lead + SKIP_WINDOW - drain - step;
@@ -1593,6 +1631,8 @@
       apb_expect(ADDR_SMOOTH, shadow_model[CFG_SMOOTH], 32'hFFFF_FFFF,
                  $sformatf(" (SMOOTH after a write %0s with the outputs released %0d cycles before it)",
                            err === 1'b1 ? "refused" : "taken", 5 * lead - offset));
+      expect_status(32'h0, 32'h0, $sformatf("after a SMOOTH write %0s with the outputs released %0d cycles before it",
+                                            err === 1'b1 ? "refused" : "taken", 5 * lead - offset));
       p = q;
     end
     finish_traffic();
@@ -1678,29 +1718,470 @@
     skip_timing();
   endtask
 
+  // refusal flag
+
+  task automatic read_listed();
+    logic [31:0] data;
+    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, " (CTRL)");
+    apb_read(ADDR_STATUS, data);
+    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID)");
+    check_shadow("between REFUSED checks");
+    apb_expect(ADDR_LF_IN_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_IN_CNT)");
+    apb_expect(ADDR_LF_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (LF_OUT_CNT)");
+    apb_expect(ADDR_PV_OUT_CNT, 32'h0, 32'hFFFF_FFFF, " (PV_OUT_CNT)");
+  endtask
+
+  // every kind of refused access sets the flag from clear, and accepted accesses other than
+  // CLEAR leave it as it is
+  task automatic refused_accesses();
+    logic [11:0] unlisted [15] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00C, 12'h011, 12'h01C, 12'h03C,
+                                   12'h07C, 12'h08C, 12'h090, 12'h100, 12'h200, 12'h400, 12'h800};
+    logic [11:0] read_only [5] = '{ADDR_STATUS, ADDR_ID, ADDR_LF_IN_CNT, ADDR_LF_OUT_CNT, ADDR_PV_OUT_CNT};
+    logic [31:0] quiet [3] = '{32'h0, 32'h4, 32'hFFFF_FFFC};
+    logic [31:0] data;
+
+    apb_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, " (STATUS after reset)");
+    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after reset)");
+
+    // reads, CTRL writes without START or CLEAR, and configuration writes, with the flag set and clear
+    for (int flag = 1; flag >= 0; flag--) begin
+      read_listed();
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after reads with REFUSED at %0d", flag));
+      foreach (quiet[i]) begin
+        apb_write(ADDR_CTRL, quiet[i]);
+        expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a CTRL write of %h with REFUSED at %0d", quiet[i], flag));
+      end
+      for (int i = 0; i < CFG_REGS; i++) begin
+        data = CTRL_CLEAR | ((32'h0000_7E5A + 32'(flag * 16'h1111) + 32'(i * 16'h0321)) & cfg_mask(i));
+        apb_write(cfg_addr(i), data);
+        shadow_model[i] = data & cfg_mask(i);
+      end
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after configuration writes with REFUSED at %0d", flag));
+      if (flag == 1) begin
+        apb_write(ADDR_CTRL, CTRL_CLEAR);
+        apb_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, " (STATUS after CLEAR)");
+      end
+    end
+
+    // a refused access sets it, and a second one leaves it set
+    foreach (unlisted[i]) begin
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_read(unlisted[i], data, 1'b1);
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a read of %h", unlisted[i]));
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_write(unlisted[i], CTRL_CLEAR, 1'b1);
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of 2 to %h", unlisted[i]));
+      apb_write(unlisted[i], CTRL_CLEAR | CTRL_START, 1'b1);
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a second write to %h", unlisted[i]));
+    end
+    foreach (read_only[i]) begin
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_write(read_only[i], CTRL_CLEAR, 1'b1);
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of 2 to %h", read_only[i]));
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after a write of all ones to %h", read_only[i]));
+    end
+    read_listed();
+    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after the refused accesses");
+  endtask
+
+  // the reset value after a refused write and after a clear flag, and the configuration with it
+  task automatic refused_core_reset();
+    for (int i = 0; i < CFG_REGS; i++) begin
+      shadow_model[i] = ~cfg_reset(i) & cfg_mask(i);
+      apb_write(cfg_addr(i), shadow_model[i]);
+    end
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    apb_write(ADDR_ID, 32'h0, 1'b1);
+    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after a refused write to ID");
+    core_reset();
+    check_reset_registers("after a refused write and a core reset");
+
+    for (int i = 0; i < CFG_REGS; i++) begin
+      shadow_model[i] = ~cfg_reset(i) & cfg_mask(i);
+      apb_write(cfg_addr(i), shadow_model[i]);
+    end
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after CLEAR");
+    core_reset();
+    check_reset_registers("after a core reset with REFUSED clear");
+  endtask
+
+  // START rules on one-pixel frames, the first held after its last sample so that the
+  // second START stays pending
+  task automatic refused_pending();
+    int f = load_case("h1b");
+    int g = load_case("h1b");
+    int h = load_case("h1b");
+    logic [31:0] refused_ctrl [3] = '{CTRL_START, CTRL_START | CTRL_CLEAR, 32'hFFFF_FFFF};
+    logic [31:0] data;
+
+    block_outputs_at = last_beat(f);
+    lf_in_limit = frame_lf_in_first[h];
+    program_changes(f);
+    apb_read(12'h00C, data, 1'b1);
+    write_start();
+    expect_status(32'h0, 32'h0, "after START alone with REFUSED set");
+    while (lf_in_next <= last_beat(f)) @(posedge clk);
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    write_start();
+    expect_status(STATUS_PENDING, 32'h7, "after START alone with REFUSED clear and the frame before held");
+    apb_write(ADDR_CTRL, 32'h0);
+    expect_status(STATUS_PENDING, 32'h7, "after a CTRL write of 0 with START pending");
+
+    for (int i = 0; i < CFG_REGS; i++) begin
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_write(cfg_addr(i), ~shadow_model[i] & cfg_mask(i), 1'b1);
+      expect_status(STATUS_PENDING, 32'h7, {"after a ", cfg_name(i), " write refused while START was pending"});
+    end
+    foreach (refused_ctrl[i]) begin
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      apb_write(ADDR_CTRL, refused_ctrl[i], 1'b1);
+      expect_status(STATUS_PENDING, 32'h7, $sformatf("after a CTRL write of %h refused while START was pending", refused_ctrl[i]));
+    end
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    expect_status(STATUS_PENDING, 32'h7, "after CLEAR with START pending");
+    apb_read(12'h00C, data, 1'b1);
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    expect_status(STATUS_PENDING, 32'h7, "after a CTRL write of fffffffe with START pending");
+    check_shadow("after writes refused while START was pending");
+
+    // one request alone was taken, so the block stays idle after g until h's START
+    outputs_blocked = 1'b0;
+    wait_start_taken();
+    while (pv_next < frame_pv_first[h]) @(posedge clk);
+    repeat (200) @(posedge clk);
+    expect_status(STATUS_IDLE, 32'h7, "after g, with no START written for h");
+
+    apb_read(12'h00C, data, 1'b1);
+    apb_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR);
+    expect_status(STATUS_OPEN, 32'h7, "after a CTRL write of 3 with START not pending");
+    lf_in_limit = LF_IN_MAX;
+    finish_traffic();
+  endtask
+
+  // SMOOTH writes stepped a clk cycle at a time over the cycle in which START takes effect, each
+  // with the flag clear before it: a refused write sets it and a taken one leaves it clear
+  task automatic refused_boundary();
+    int p, q, drain, released, lead, offset;
+    int refused = 0, taken = 0;
+    logic [31:0] rdata, value;
+    logic err;
+
+    p = load_case("h1b");
+    block_outputs_at = last_beat(p);
+    program_changes(p);
+    write_start();
+    while (lf_in_next <= last_beat(p)) @(posedge clk);
+    repeat (100) @(posedge clk);
+    released = cycle;
+    outputs_blocked = 1'b0;
+    while (pv_next < frame_pv_first[p] + frame_pv_count[p]) @(posedge clk);
+    drain = pv_out_at[pv_next - 1] - released;
+    lead = (drain + 100) / 5;
+
+    p = load_case("h1b");
+    block_outputs_at = last_beat(p);
+    write_start();
+    for (int step = 0; step < EDGE_STEPS; step++) begin
+      wait_start_taken();
+      while (lf_in_next <= last_beat(p)) @(posedge clk);
+      q = load_case("h1b");
+      block_outputs_at = (step < EDGE_STEPS - 1) ? last_beat(q) : -1;
+      write_start();
+      apb_write(ADDR_CTRL, CTRL_CLEAR);
+      expect_status(STATUS_PENDING, 32'h7, "with a START written, REFUSED cleared and the outputs held");
+      value = ~shadow_model[CFG_SMOOTH] & 32'h1;
+
+      @(negedge pclk);
+      offset = 5 * lead + EDGE_WINDOW - drain - step;
+      fork
+        begin
+          repeat (lead) @(negedge pclk);
+          apb_transfer(1'b1, ADDR_SMOOTH, value, rdata, err);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          outputs_blocked = 1'b0;
+        end
+      join
+      if (err === 1'b1) refused++;
+      else begin
+        taken++;
+        shadow_model[CFG_SMOOTH] = value;
+      end
+      expect_status(32'h0, 32'h0, $sformatf("after a SMOOTH write %0s with the outputs released %0d cycles before it",
+                                            err === 1'b1 ? "refused" : "taken", 5 * lead - offset));
+      apb_expect(ADDR_SMOOTH, shadow_model[CFG_SMOOTH], 32'hFFFF_FFFF,
+                 $sformatf(" (SMOOTH after a write %0s with the outputs released %0d cycles before it)",
+                           err === 1'b1 ? "refused" : "taken", 5 * lead - offset));
+      p = q;
+    end
+    finish_traffic();
+    $display("SMOOTH writes around START with REFUSED clear: %0d refused, %0d taken", refused, taken);
+    if (refused == 0 || taken == 0)
+      report("the SMOOTH writes did not straddle the cycle in which START takes effect");
+  endtask
+
+  // presetn in the setup phase (cut 1), the access phase or after pready of a STATUS read or
+  // a CLEAR write, with the flag set or clear before it
+  int cut_counts [2][3];
+  int cut_cleared = 0;
+
+  task automatic refused_apb_cut(bit write, int cut, bit flag);
+    logic [31:0] rdata, status, want;
+    logic err;
+    bit done = 1'b0;
+    bit prior;
+    int phase;
+    string what;
+
+    if (flag) apb_read(12'h00C, rdata, 1'b1);
+    else apb_write(ADDR_CTRL, CTRL_CLEAR);
+    prior = refused_model;
+
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = write ? ADDR_CTRL : ADDR_STATUS;
+    apb_pwdata = write ? CTRL_CLEAR : 32'h0;
+    for (int i = 0; i < cut && !done; i++) begin
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      if (apb_pready === 1'b1) begin
+        done = 1'b1;
+        rdata = apb_prdata;
+        err = apb_pslverr;
+      end
+    end
+    if (done) begin
+      @(negedge pclk);
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end
+    phase = done ? 2 : (cut > 1) ? 1 : 0;
+    cut_counts[write][phase]++;
+    what = $sformatf("%s %s, cut after %0d pclk cycles with REFUSED at %0d", write ? "CLEAR write" : "STATUS read",
+                     phase == 0 ? "in its setup phase" : phase == 1 ? "in its access phase" : "after pready", cut, prior);
+    apb_reset();
+    apb_read(ADDR_STATUS, status);
+
+    if (done && err !== 1'b0) report({"pslverr on a ", what});
+    if (done && !write && rdata !== (STATUS_IDLE | (prior ? STATUS_REFUSED : 32'h0)))
+      report($sformatf("%s: read returned %h", what, rdata));
+    want = STATUS_IDLE | ((write && phase == 2) || !prior ? 32'h0 : STATUS_REFUSED);
+    if (write && phase == 1 && prior) begin
+      if (status !== STATUS_IDLE && status !== STATUS_RESET)
+        report($sformatf("STATUS %h after a %s, expected %h or %h", status, what, STATUS_IDLE, STATUS_RESET));
+      if (status === STATUS_IDLE) cut_cleared++;
+    end else if (status !== want) begin
+      report($sformatf("STATUS %h after a %s, expected %h", status, what, want));
+    end
+    refused_model = status[4];
+  endtask
+
+  task automatic refused_apb_resets();
+    logic [31:0] data;
+    for (int write = 0; write < 2; write++)
+      for (int cut = 1; cut <= 12; cut++)
+        for (int flag = 0; flag < 2; flag++)
+          refused_apb_cut(1'(write), cut, 1'(flag));
+    $display("APB resets: STATUS reads cut in setup %0d, in access %0d, after pready %0d; CLEAR writes %0d, %0d, %0d, %0d of the %0d cut in access with REFUSED set cleared it",
+             cut_counts[0][0], cut_counts[0][1], cut_counts[0][2], cut_counts[1][0], cut_counts[1][1], cut_counts[1][2],
+             cut_cleared, cut_counts[1][1] / 2);
+    for (int write = 0; write < 2; write++)
+      if (cut_counts[write][1] == 0 || cut_counts[write][2] == 0)
+        report($sformatf("the APB resets missed the access phase or the end of a %s", write ? "write" : "read"));
+
+    // an APB reset alone
+    for (int flag = 0; flag < 2; flag++) begin
+      if (flag) apb_read(12'h00C, data, 1'b1);
+      else apb_write(ADDR_CTRL, CTRL_CLEAR);
+      @(negedge pclk);
+      apb_reset();
+      expect_status(STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("after an APB reset alone with REFUSED at %0d", flag));
+    end
+  endtask
+
+  // a CLEAR write or a STATUS read over the end of a core reset, with the flag clear before
+  // the reset
+  int edge_counts [2][4];
+
+  task automatic refused_reset_step(int offset, bit write);
+    logic [31:0] rdata, status;
+    logic err;
+    real fall_ns, setup_ns, done_ns;
+    bit strict, idle_core;
+    string what;
+
+    apb_write(ADDR_CTRL, CTRL_CLEAR);
+    @(negedge pclk);
+    fork
+      begin
+        repeat (5) @(negedge pclk);
+        apb_transfer(write, write ? ADDR_CTRL : ADDR_STATUS, write ? CTRL_CLEAR : 32'h0, rdata, err);
+        setup_ns = apb_setup_ns;
+        done_ns = apb_done_ns;
+      end
+      begin
+        repeat (25 + offset) @(posedge clk);
+        reset_request = RESET_CYCLES;
+      end
+    join
+    core_reset_wait();
+    repeat (10) @(posedge clk);
+    fall_ns = reset_fall_ns;
+    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
+    apb_read(ADDR_STATUS, status);
+
+    // an access begun inside the reset that ended normally was carried out after it
+    strict = setup_ns >= fall_ns + RESET_GRACE * period_ns;
+    idle_core = fall_ns > done_ns;
+    what = $sformatf("%s over the end of a core reset (offset %0d)", write ? "CLEAR write" : "STATUS read", offset);
+    if (err === 1'b1) begin
+      edge_counts[write][0]++;
+      if (!write && rdata !== 32'h0) report($sformatf("%s ended with pslverr and prdata %h", what, rdata));
+      if (status !== STATUS_RESET) report($sformatf("STATUS %h after a %s that ended with pslverr", status, what));
+    end else if (idle_core) begin
+      edge_counts[write][1]++;
+      if (!write && rdata !== STATUS_IDLE) report($sformatf("%s ended before the reset but returned %h", what, rdata));
+      if (status !== STATUS_RESET) report($sformatf("STATUS %h after a %s that ended before the reset", status, what));
+    end else begin
+      edge_counts[write][strict ? 2 : 3]++;
+      if (strict && !write && rdata !== STATUS_RESET)
+        report($sformatf("%s ended normally but returned %h, expected %h", what, rdata, STATUS_RESET));
+      if (!write && rdata !== STATUS_IDLE && rdata !== STATUS_RESET)
+        report($sformatf("%s returned %h", what, rdata));
+      if (strict && write && status !== STATUS_IDLE)
+        report($sformatf("STATUS %h after a %s that ended normally, expected %h", status, what, STATUS_IDLE));
+      if (!write && status !== STATUS_RESET)
+        report($sformatf("STATUS %h after a %s", status, what));
+      if (status !== STATUS_IDLE && status !== STATUS_RESET)
+        report($sformatf("STATUS %h after a %s", status, what));
+    end
+    refused_model = status[4];
+  endtask
+
+  task automatic refused_reset_end();
+    for (int phase = 0; phase < 2; phase++) begin
+      pclk_shift_ns = 0.5;
+      repeat (2) @(negedge pclk);
+      for (int offset = -24; offset <= 6; offset++) begin
+        refused_reset_step(offset, 1'b1);
+        refused_reset_step(offset, 1'b0);
+      end
+    end
+    $display("core resets: CLEAR writes %0d refused, %0d ended before the reset, %0d begun in it and ended normally, %0d other; STATUS reads %0d, %0d, %0d, %0d",
+             edge_counts[1][0], edge_counts[1][1], edge_counts[1][2], edge_counts[1][3],
+             edge_counts[0][0], edge_counts[0][1], edge_counts[0][2], edge_counts[0][3]);
+    for (int write = 0; write < 2; write++)
+      if (edge_counts[write][0] == 0 || edge_counts[write][2] == 0)
+        report($sformatf("the core resets did not straddle a %s", write ? "write" : "read"));
+  endtask
+
+  task automatic run_refused();
+    refused_accesses();
+    refused_core_reset();
+    refused_pending();
+    refused_boundary();
+    refused_apb_resets();
+    refused_reset_end();
+  endtask
+
   // main
 
+  function automatic real test_limit_ns(string name);
+    case (name)
+      "workload":     return 400000.0;
+      "quarter":      return 300000.0;
+      "idle":         return 60000.0;
+      "backpressure": return 600000.0;
+      "widths":       return 200000.0;
+      "groups":       return 300000.0;
+      "frames":       return 50000.0;
+      "apb":          return 50000.0;
+      "resets":       return 300000.0;
+      "tiles":        return 300000.0;
+      "rows":         return 100000.0;
+      "skip":         return 600000.0;
+      "refused":      return 200000.0;
+      default:        return 0.0;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     run_workload();
+      "quarter":      run_quarter();
+      "idle":         run_idle();
+      "backpressure": run_backpressure();
+      "widths":       run_widths();
+      "groups":       run_groups();
+      "frames":       run_frames_case();
+      "apb":          run_apb();
+      "resets":       run_resets();
+      "tiles":        run_tiles();
+      "rows":         run_rows();
+      "skip":         run_skip();
+      "refused":      run_refused();
+      default:        fatal({"unknown test ", name});
+    endcase
+  endtask
+
+  // both resets at their minimum lengths between the tests of one run, and the stimulus and
+  // case store as at the start
+  task automatic restart_tests();
+    @(negedge pclk);
+    fork
+      core_reset_request(RESET_CYCLES);
+      apb_reset();
+    join
+    core_reset_wait();
+    clear_cases();
+    lf_in_enable = 1'b1;
+    tf_in_enable = 1'b1;
+    lf_in_limit = LF_IN_MAX;
+    lf_in_spacing = 0;
+    lf_in_earliest = 0;
+    tf_hold_map = -1;
+    tf_hold_cycles = 0;
+    tf_release_at = 0;
+    block_outputs_at = -1;
+    outputs_blocked = 1'b0;
+    lf_out_block_at = -1;
+    lf_out_block_cycles = 0;
+    lf_out_blocked_until = 0;
+    lf_out_hold_at = -1;
+    lf_out_held = 1'b0;
+    for (int ch = 0; ch < 4; ch++) set_flow(ch, FLOW_FULL);
+    for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
+  endtask
+
   initial begin
+    string tests [$];
+    int from = 0;
+
     for (int i = 0; i < CFG_REGS; i++) shadow_model[i] = cfg_reset(i);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     void'($value$plusargs("cases=%s", case_dir));
-    if (test_name == "workload") watchdog_ns = 400000.0;
-    else if (test_name == "quarter") watchdog_ns = 300000.0;
-    else if (test_name == "idle") watchdog_ns = 60000.0;
-    else if (test_name == "backpressure") watchdog_ns = 600000.0;
-    else if (test_name == "widths") watchdog_ns = 200000.0;
-    else if (test_name == "groups") watchdog_ns = 300000.0;
-    else if (test_name == "frames") watchdog_ns = 50000.0;
-    else if (test_name == "apb") watchdog_ns = 50000.0;
-    else if (test_name == "resets") watchdog_ns = 300000.0;
-    else if (test_name == "tiles") watchdog_ns = 300000.0;
-    else if (test_name == "rows") watchdog_ns = 100000.0;
-    else if (test_name == "skip") watchdog_ns = 600000.0;
-    else begin
-      $display("ERROR unknown test %s", test_name);
-      $display("BENCH FAIL");
-      $finish;
+
+    // one run may chain several tests, as in +test=frames,apb
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    watchdog_ns = 0.0;
+    foreach (tests[i]) begin
+      if (test_limit_ns(tests[i]) == 0.0) begin
+        $display("ERROR unknown test %s", tests[i]);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      watchdog_ns += test_limit_ns(tests[i]);
     end
 
     fork
@@ -1719,18 +2200,10 @@
     presetn = 1'b1;
     core_reset_wait();
 
-    if (test_name == "workload") run_workload();
-    else if (test_name == "quarter") run_quarter();
-    else if (test_name == "idle") run_idle();
-    else if (test_name == "backpressure") run_backpressure();
-    else if (test_name == "widths") run_widths();
-    else if (test_name == "groups") run_groups();
-    else if (test_name == "frames") run_frames_case();
-    else if (test_name == "apb") run_apb();
-    else if (test_name == "resets") run_resets();
-    else if (test_name == "tiles") run_tiles();
-    else if (test_name == "rows") run_rows();
-    else if (test_name == "skip") run_skip();
+    foreach (tests[i]) begin
+      if (i > 0) restart_tests();
+      run_test(tests[i]);
+    end
     end_run();
   end
 
