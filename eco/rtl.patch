diff -ru a/rtl/lfr.sv b/rtl/lfr.sv
--- a/rtl/lfr.sv
+++ b/rtl/lfr.sv
@@ -68,6 +68,7 @@
   logic [47:0]  cfg_inv;
   logic [31:0]  cfg_cfl;
   logic [179:0] cfg_upw;
+  logic         cfg_skip;
   logic         frame_open;
   logic         frame_in_done;
   logic         lf_frame_done;
@@ -131,6 +132,7 @@
     .cfg_dq(cfg_dq),
     .cfg_inv(cfg_inv),
     .cfg_cfl(cfg_cfl),
+    .cfg_skip(cfg_skip),
     .frame_open(frame_open),
     .lf_in_ready(lf_in_ready),
     .tf_in_ready(tf_in_ready),
@@ -220,6 +222,7 @@
     .cfg_inv(cfg_inv),
     .cfg_cfl(cfg_cfl),
     .cfg_upw(cfg_upw),
+    .cfg_skip(cfg_skip),
     .frame_open(frame_open),
     .cfg_event(cfg_event)
   );
diff -ru a/rtl/lfr_front.sv b/rtl/lfr_front.sv
--- a/rtl/lfr_front.sv
+++ b/rtl/lfr_front.sv
@@ -13,6 +13,7 @@
   input  logic [47:0] cfg_dq,
   input  logic [47:0] cfg_inv,
   input  logic [31:0] cfg_cfl,
+  input  logic        cfg_skip,
   input  logic        frame_open,
   output logic        lf_in_ready,
   output logic        tf_in_ready,
@@ -180,6 +181,7 @@
     .cmd_lf_flags(cmd_lf_flags),
     .sample(cfl_data),
     .cfg_inv(cfg_inv),
+    .cfg_skip(cfg_skip),
     .tile_factors(tile_factors),
     .tile_col(tile_col),
     .st_valid(st_valid),
diff -ru a/rtl/lfr_regs.sv b/rtl/lfr_regs.sv
--- a/rtl/lfr_regs.sv
+++ b/rtl/lfr_regs.sv
@@ -20,11 +20,12 @@
   output logic [47:0]  cfg_inv,
   output logic [31:0]  cfg_cfl,
   output logic [179:0] cfg_upw,
+  output logic         cfg_skip,
   output logic         frame_open,
   output logic         cfg_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C465201;
+  localparam logic [31:0] BLOCK_ID = 32'h4C465202;
   localparam int CONFIG_REGS = 23;
 
   // configuration index: DQ 0 to 2, INV 3 to 5, CFL 6 and 7, UPW 8 to 22
@@ -76,6 +77,7 @@
   logic [CONFIG_REGS-1:0] config_hit;
   logic [CONFIG_REGS-1:0] config_strobe;
   logic        ctrl_hit;
+  logic        smooth_hit;
   logic        mapped;
   logic        read_only;
   logic        start_request;
@@ -87,7 +89,9 @@
 
   logic        strobe_stage;
   logic        start_strobe;
+  logic        smooth_strobe;
   logic [15:0] write_data;
+  logic        skip_shadow;
 
   logic        pending;
   logic        pending_next;
@@ -108,6 +112,7 @@
     mapped = 1'b0;
     read_only = 1'b0;
     ctrl_hit = 1'b0;
+    smooth_hit = 1'b0;
     config_hit = '0;
     read_data = '0;
     case (acc_addr)
@@ -125,6 +130,11 @@
         read_only = 1'b1;
         read_data = BLOCK_ID;
       end
+      12'h038: begin
+        mapped = 1'b1;
+        smooth_hit = 1'b1;
+        read_data = {31'h00000000, skip_shadow};
+      end
       12'h080: begin
         mapped = 1'b1;
         read_only = 1'b1;
@@ -153,7 +163,7 @@
   end
 
   assign start_request = acc_write && ctrl_hit && acc_wdata[0];
-  assign refused = !mapped || (acc_write && read_only) || (pending && ((acc_write && |config_hit) || start_request));
+  assign refused = !mapped || (acc_write && read_only) || (pending && ((acc_write && (|config_hit || smooth_hit)) || start_request));
 
   // read data and write data, taken with the access
   lfr_clock_gate u_data_gate (
@@ -182,13 +192,23 @@
       strobe_stage <= 1'b0;
       start_strobe <= 1'b0;
       config_strobe <= '0;
+      smooth_strobe <= 1'b0;
     end else begin
       strobe_stage <= acc_valid;
       start_strobe <= acc_valid && !refused && start_request;
       config_strobe <= (acc_valid && !refused && acc_write) ? config_hit : '0;
+      smooth_strobe <= acc_valid && !refused && acc_write && smooth_hit;
     end
   end
 
+  // the skip bit shares the strobe and active gates, since it is a single flop in each set
+  always_ff @(posedge strobe_gclk) begin
+    if (rst)
+      skip_shadow <= 1'b0;
+    else if (smooth_strobe)
+      skip_shadow <= write_data[0];
+  end
+
   // shadow and active sets
   lfr_clock_gate u_active_gate (
     .clk(clk),
@@ -230,6 +250,13 @@
     assign active[index] = 16'(active_q);
   end
 
+  always_ff @(posedge active_gclk) begin
+    if (rst)
+      cfg_skip <= 1'b0;
+    else
+      cfg_skip <= skip_shadow;
+  end
+
   assign cfg_dq = {active[2], active[1], active[0]};
   assign cfg_inv = {active[5], active[4], active[3]};
   assign cfg_cfl = {active[7], active[6]};
diff -ru a/rtl/lfr_smooth.sv b/rtl/lfr_smooth.sv
--- a/rtl/lfr_smooth.sv
+++ b/rtl/lfr_smooth.sv
@@ -20,6 +20,7 @@
   input  logic [3:0]  cmd_lf_flags,
   input  logic [47:0] sample,
   input  logic [47:0] cfg_inv,
+  input  logic        cfg_skip,
   input  logic [15:0] tile_factors,
   output logic [4:0]  tile_col,
   output logic        st_valid,
@@ -283,7 +284,8 @@
   always_ff @(posedge band3_gclk) begin
     band3_flags <= band2_flags;
     band3_lf_flags <= band2_lf_flags;
-    band3_edge <= band2_edge;
+    // a frame that skips smoothing passes every sample, as at the image edge
+    band3_edge <= band2_edge | cfg_skip;
     band3_tile <= band2_tile;
   end
 
