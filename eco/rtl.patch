diff -ru a/rtl/rename_stage1.sv b/rtl/rename_stage1.sv
--- a/rtl/rename_stage1.sv
+++ b/rtl/rename_stage1.sv
@@ -59,6 +59,7 @@
     end
   endfunction
 
+  logic [9:0]   queue_dest_valid;
   logic [9:0]   queue_int_dest;
   logic [9:0]   queue_fp_dest;
   logic [9:0]   queue_branch_bit;
@@ -81,8 +82,11 @@
 
   // Classify the queue's destinations
   for (genvar lane = 0; lane < 10; lane++) begin : queue_lane
-    assign queue_int_dest[lane] = queue_lane_valid[lane] & queue_uop[46*lane + 6] & ~queue_uop[46*lane + 5];
-    assign queue_fp_dest[lane] = queue_lane_valid[lane] & queue_uop[46*lane + 6] & queue_uop[46*lane + 5];
+    // Drop the destination of integer register 0 ahead of R0 and the prefix counts, so that no
+    // later stage gives it a tag, a map write or a log entry.
+    assign queue_dest_valid[lane] = queue_uop[46*lane + 6] & |queue_uop[46*lane +: 6];
+    assign queue_int_dest[lane] = queue_lane_valid[lane] & queue_dest_valid[lane] & ~queue_uop[46*lane + 5];
+    assign queue_fp_dest[lane] = queue_lane_valid[lane] & queue_dest_valid[lane] & queue_uop[46*lane + 5];
     assign queue_branch_bit[lane] = queue_uop[46*lane + 21];
   end
 
@@ -111,7 +115,7 @@
 
     always_ff @(posedge gated_clk) begin
       lane_valid <= queue_lane_valid[lane];
-      uop <= queue_uop[46*lane +: 46];
+      uop <= {queue_uop[46*lane + 7 +: 39], queue_dest_valid[lane], queue_uop[46*lane +: 6]};
       offset_q <= offset;
     end
 
