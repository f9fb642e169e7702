diff -ru a/rtl/lfr_regs.sv b/rtl/lfr_regs.sv
--- a/rtl/lfr_regs.sv
+++ b/rtl/lfr_regs.sv
@@ -30,7 +30,7 @@
 
   logic [7:0] revision;
 
-  lfr_revision #(.VALUE(8'h02)) u_revision (
+  lfr_revision #(.VALUE(8'h03)) u_revision (
     .revision(revision)
   );
 
@@ -87,6 +87,7 @@
   logic        mapped;
   logic        read_only;
   logic        start_request;
+  logic        clear_request;
   logic        refused;
   logic [31:0] read_data;
   logic [31:0] status;
@@ -98,6 +99,7 @@
   logic        smooth_strobe;
   logic [15:0] write_data;
   logic        skip_shadow;
+  logic        refused_flag;
 
   logic        pending;
   logic        pending_next;
@@ -169,6 +171,7 @@
   end
 
   assign start_request = acc_write && ctrl_hit && acc_wdata[0];
+  assign clear_request = acc_write && ctrl_hit && acc_wdata[1];
   assign refused = !mapped || (acc_write && read_only) || (pending && ((acc_write && (|config_hit || smooth_hit)) || start_request));
 
   // read data and write data, taken with the access
@@ -215,6 +218,17 @@
       skip_shadow <= write_data[0];
   end
 
+  // Sticky refusal flag on the strobe gate, which runs on every access and in reset. A
+  // refused access wins over CLEAR in the same write, so a lost write can only leave it set.
+  always_ff @(posedge strobe_gclk) begin
+    if (rst)
+      refused_flag <= 1'b1;
+    else if (acc_valid && refused)
+      refused_flag <= 1'b1;
+    else if (acc_valid && clear_request)
+      refused_flag <= 1'b0;
+  end
+
   // shadow and active sets
   lfr_clock_gate u_active_gate (
     .clk(clk),
@@ -334,7 +348,7 @@
     end
   end
 
-  assign status = {28'h0000000, map_complete, frame_open, pending, idle};
+  assign status = {27'h0000000, refused_flag, map_complete, frame_open, pending, idle};
 
   // the configuration outputs change at the next edge
   assign cfg_event = go || frame_in_done;
