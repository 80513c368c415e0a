--- a/model/rename_model.sv
+++ b/model/rename_model.sv
@@ -21,6 +21,7 @@
     logic [9:0]       lane_valid;
     logic [9:0][45:0] uop;
     logic [9:0]       destination;
+    logic [9:0]       zero_register;
     logic [9:0][7:0]  new_tag;
     logic [9:0][7:0]  source1_tag;
     logic [9:0][7:0]  source2_tag;
@@ -37,9 +38,6 @@
 
   class rename_model;
 
-    // Set for the configuration in which integer register 0 takes no tag
-    bit integer_zero_has_no_tag;
-
     logic [7:0]    map [2][Registers];
     logic [7:0]    ring [2][RingSlots];
     int unsigned   head [2];
@@ -55,7 +53,6 @@
     string         message;
 
     function new();
-      integer_zero_has_no_tag = 0;
       reset();
     endfunction
 
@@ -158,9 +155,13 @@
       for (int lane = 0; lane < Lanes; lane++) begin
         if (group.lane_valid[lane]) begin
           uop = group.uop[lane];
-          if (integer_zero_has_no_tag && uop[6] && !uop[5] && uop[4:0] == 5'd0) begin
+
+          // Drop a destination of integer register 0, which keeps tag 0
+          if (uop[6] && uop[5:0] == 6'd0) begin
             uop[6] = 1'b0;
+            result.zero_register[lane] = 1'b1;
           end
+
           result.uop[lane] = uop;
           result.source1_tag[lane] = map[uop[12]][uop[11:7]];
           result.source2_tag[lane] = map[uop[19]][uop[18:14]];
