Clear the coded-block flag of a luma block whose only level is a one at scan position 6 or later.

--- a/rtl/mb_ctrl.sv
+++ b/rtl/mb_ctrl.sv
@@ -144,6 +144,9 @@
   localparam int C_WR   = 19 + G;
   localparam int C_SRC  = LOOP - 3;
 
+  // first scan position at which a lone level of one is dropped
+  localparam int LONE_SCAN = 6;
+
   // chroma operation stages, counted from the decision to issue
   localparam int S_READ  = 1;
   localparam int S_PRED  = 2;
@@ -289,6 +292,16 @@
   logic          rw_luma;
   logic          rw_chroma;
 
+  // lone level of one
+  logic          scan_empty;
+  logic          scan_single;
+  logic          next_scan_empty;
+  logic          next_scan_single;
+  logic [15:0]   group_level;
+  logic          group_one;
+  logic          group_late;
+  logic          luma_coded;
+
   assign qp_y        = mb_cfg[5:0];
   assign qp_c        = mb_cfg[11:6];
   assign lambda_mode = mb_cfg[27:12];
@@ -688,6 +701,32 @@
   // rq_levels takes only the bits that number a group
   assign dq_lvl     = dq_luma ? rq_grp_lvl : rq_levels[LW*dq_grp[GW-1:0] +: LW];
 
+  // lone level of one over the luma groups
+  always_comb begin
+    next_scan_empty  = (dq_grp == 2'd0) || scan_empty;
+    next_scan_single = (dq_grp != 2'd0) && scan_single;
+    for (int i = 0; i < RQ_LANES; i++) begin
+      group_level = rq_grp_lvl[16*i +: 16];
+      group_one   = (group_level == 16'd1) || (group_level == 16'hffff);
+      group_late  = RQ_LANES * int'(dq_grp) + i >= LONE_SCAN;
+      if (group_level != 16'd0) begin
+        next_scan_single = next_scan_empty && group_one && group_late;
+        next_scan_empty  = 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge gclk) begin
+    if (dq_luma) begin
+      scan_empty  <= next_scan_empty;
+      scan_single <= next_scan_single;
+    end
+  end
+
+  // reconstruction and the levels link follow the flag alone, which leaves the
+  // dequantizer and the levels word with the requantizer's levels
+  assign luma_coded = rq_coded && !next_scan_single;
+
   // inverse transforms
   always_ff @(posedge gclk) begin
     if (!rst_n)
@@ -759,7 +798,7 @@
       win_pred <= pred_out;
 
     if (lw_luma)
-      cbf[blk] <= rq_coded;
+      cbf[blk] <= luma_coded;
 
     if (lw_chroma)
       ac_flag[lw_idx[2:0]] <= rq_coded;
