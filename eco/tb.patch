--- a/tb/rename_tb.sv
+++ b/tb/rename_tb.sv
@@ -114,6 +114,7 @@
   int          decode_latencies [$];
   int          dispatch_counter = 0;
   int          dispatched_groups = 0;
+  int          zero_register_lanes = 0;
   longint      accepted_groups = 0;
   longint      last_dispatch_edge = -1;
   int          highest_serial_dispatched = -1;
@@ -254,6 +255,15 @@
     return group;
   endfunction
 
+  // Specifiers as {valid, class, index}
+  function automatic logic [6:0] integer_register(int index);
+    return {1'b1, 1'b0, 5'(index)};
+  endfunction
+
+  function automatic logic [6:0] fp_register(int index);
+    return {1'b1, 1'b1, 5'(index)};
+  endfunction
+
   // Set a lane's fields: destination, source 1, source 2 as {valid, class, index}
   function automatic void set_lane(inout decode_group_t group, input int lane, input logic [6:0] destination,
                                    input logic [6:0] source1, input logic [6:0] source2, input bit branch);
@@ -407,6 +417,15 @@
           fail($sformatf("group %0d lane %0d: old tag %0d, expected %0d", expected.group_number, lane, bits[77:70],
                          expected.old_tag[lane]));
         end
+
+        // The dropped destination is still looked up as an old tag, and integer register 0 always maps to tag 0
+        if (expected.zero_register[lane]) begin
+          zero_register_lanes++;
+          if (bits[77:70] !== expected.old_tag[lane]) begin
+            fail($sformatf("group %0d lane %0d: old tag %0d of a write to integer register 0, expected %0d",
+                           expected.group_number, lane, bits[77:70], expected.old_tag[lane]));
+          end
+        end
       end
     end
 
@@ -816,6 +835,7 @@
   task automatic finish_run();
     $display("rename_tb: %0d groups dispatched, %0d retired, %0d flushes (%0d during a recovery), %0d resets",
              dispatched_groups, retired_groups, flush_count, restart_count, reset_count);
+    $display("rename_tb: %0d dispatched lanes wrote integer register 0", zero_register_lanes);
     $display("FIGURE cycles %0d", edge_now);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -958,6 +978,21 @@
       end
     endtask
 
+    // Write a map word, which is read only, and expect every counter to keep its value
+    task check_counters_kept();
+      logic [31:0] held [7];
+      wait_quiet();
+      for (int k = 0; k < 7; k++) begin
+        register_read(8'(8'h28 + k), held[k]);
+      end
+      register_write(8'h00, 32'hFFFF_FFFF);
+      for (int k = 0; k < 7; k++) begin
+        register_expect(8'(8'h28 + k), held[k]);
+      end
+      $display("rename_tb: counters 0x28 to 0x2E kept across a write to 0x00: %0d %0d %0d %0d %0d %0d %0d", held[0],
+               held[1], held[2], held[3], held[4], held[5], held[6]);
+    endtask
+
     task start_run();
       reset_intent = 1;
       run_ticks(4);
@@ -1219,7 +1254,7 @@
         for (int l = 0; l < Lanes; l++) begin
           if (l <= lane) begin
             if (count < need) begin
-              set_lane(group, l, {1'b1, 1'(c), 5'(random_below(32))}, group.uop[l][13:7], group.uop[l][20:14], l == 0);
+              set_lane(group, l, {1'b1, 1'(c), 5'(1 + random_below(31))}, group.uop[l][13:7], group.uop[l][20:14], l == 0);
               count++;
             end else begin
               set_lane(group, l, {chance(50), 1'(1 - c), 5'(random_below(32))}, group.uop[l][13:7],
@@ -1503,6 +1538,7 @@
         if (other != 0) begin
           fail($sformatf("tag-stall counter of the unused class is %0d", other));
         end
+        check_counters_kept();
       end
     endtask
 
@@ -1641,6 +1677,7 @@
         fail($sformatf("R0 downstream stall counter reads %0d", value));
       end
       audit_registers(0);
+      check_counters_kept();
     endtask
 
     // 31 groups in flight, then a flush of the oldest
@@ -1690,6 +1727,7 @@
       decode_mode = 0;
       retire_delay = 2;
       audit_registers(0);
+      check_counters_kept();
     endtask
 
     // Reset in mid-traffic and an access on every port in the first cycle after reset
@@ -1955,6 +1993,7 @@
       if (value < 3 || value > 4) begin
         fail($sformatf("recovery counter reads %0d after one flush, expected 3 or 4", value));
       end
+      check_counters_kept();
       audit_registers(0);
     endtask
 
@@ -2190,6 +2229,208 @@
       end
     endtask
 
+    // Read the maps and free lists at rest, and integer register 0 once more on its own
+    task check_zero_mapping();
+      logic [31:0] value;
+      audit_registers(0);
+      register_read(8'h00, value);
+      if (value[7:0] != 8'd0) begin
+        fail($sformatf("integer register 0 maps to tag %0d", value[7:0]));
+      end
+    endtask
+
+    // Writers of integer register 0 in both halves, read in their group and by the groups right behind
+    task zero_in_groups();
+      decode_group_t group;
+      stream_settings();
+      decode_mode = 1;
+      wait_quiet();
+      $display("rename_tb: zero_dest: writers in both halves, read in the group and by the next groups");
+
+      // Lane 1 reads lane 0's write of register 0, then writers at lanes 3, 5, 6 and 9
+      group = blank_group();
+      set_lane(group, 0, integer_register(0), integer_register(0), fp_register(0), 0);
+      set_lane(group, 1, integer_register(5), integer_register(0), integer_register(0), 0);
+      set_lane(group, 2, fp_register(0), integer_register(0), fp_register(0), 0);
+      set_lane(group, 3, integer_register(0), integer_register(5), fp_register(0), 0);
+      set_lane(group, 4, integer_register(7), integer_register(0), integer_register(5), 0);
+      set_lane(group, 5, integer_register(0), integer_register(0), integer_register(7), 0);
+      set_lane(group, 6, integer_register(0), integer_register(0), fp_register(0), 0);
+      set_lane(group, 7, integer_register(5), integer_register(0), integer_register(5), 0);
+      set_lane(group, 8, fp_register(0), fp_register(0), integer_register(0), 0);
+      set_lane(group, 9, integer_register(0), integer_register(0), fp_register(0), 0);
+      decode_script.push_back(group);
+
+      // Next group, renamed while the second half above is in S1
+      group = blank_group();
+      for (int lane = 0; lane < Lanes; lane++) begin
+        set_lane(group, lane, lane % 3 == 0 ? integer_register(0) : integer_register(lane), integer_register(0),
+                 lane % 2 == 1 ? fp_register(0) : integer_register(lane == 0 ? 5 : lane - 1), 0);
+      end
+      decode_script.push_back(group);
+
+      // Ten writers of integer register 0, so no tag at all
+      group = blank_group();
+      for (int lane = 0; lane < Lanes; lane++) begin
+        set_lane(group, lane, integer_register(0), integer_register(0), integer_register(lane), 0);
+      end
+      decode_script.push_back(group);
+
+      // Ten writers of FP register 0, each reading the one before
+      group = blank_group();
+      for (int lane = 0; lane < Lanes; lane++) begin
+        set_lane(group, lane, fp_register(0), fp_register(0), integer_register(0), 0);
+      end
+      decode_script.push_back(group);
+
+      // Register 0 and register 1 alternate, so the offsets skip every other lane
+      group = blank_group();
+      for (int lane = 0; lane < Lanes; lane++) begin
+        set_lane(group, lane, integer_register(lane % 2), integer_register(1), integer_register(0), 0);
+      end
+      decode_script.push_back(group);
+
+      wait_serial(group.serial);
+      decode_mode = 0;
+      check_zero_mapping();
+    endtask
+
+    // Integer free list empty: a group whose integer destinations are all register 0 still leaves R0
+    task zero_starved();
+      decode_group_t group;
+      decode_group_t held;
+      int            free_tags;
+      stream_settings();
+      decode_mode = 1;
+      wait_quiet();
+      retire_mode = Hold;
+      free_tags = int'(model.ring_count(0));
+      $display("rename_tb: zero_dest: %0d integer tags taken with retire held, then writers of register 0", free_tags);
+
+      // Take every free integer tag
+      while (free_tags > 0) begin
+        group = blank_group();
+        for (int lane = 0; lane < Lanes; lane++) begin
+          if (free_tags > 0) begin
+            set_lane(group, lane, integer_register(1 + (lane + free_tags) % 31), integer_register(0),
+                     integer_register(lane + 1), 0);
+            free_tags--;
+          end else begin
+            set_lane(group, lane, fp_register(lane), fp_register(0), integer_register(0), 0);
+          end
+        end
+        decode_script.push_back(group);
+      end
+
+      // Writers of integer register 0 in both halves, FP writers between them
+      group = blank_group();
+      for (int lane = 0; lane < Lanes; lane++) begin
+        if (lane == 0 || lane == 2 || lane == 5 || lane == 7 || lane == 9) begin
+          set_lane(group, lane, integer_register(0), integer_register(0), integer_register(lane + 1), 0);
+        end else begin
+          set_lane(group, lane, fp_register(lane), integer_register(0), fp_register(0), 0);
+        end
+      end
+      decode_script.push_back(group);
+      wait_serial(group.serial);
+      if (model.head[0] != model.tail[0]) begin
+        fail("bench: integer free list not empty when the writers of register 0 left");
+      end
+
+      // One real integer destination waits for retire
+      held = blank_group();
+      set_lane(held, 0, integer_register(9), integer_register(0), integer_register(9), 0);
+      decode_script.push_back(held);
+      run_ticks(40);
+      if (serial_dispatched.exists(held.serial)) begin
+        fail("group with an integer destination dispatched while no integer tag was free");
+      end
+      retire_mode = Prompt;
+      retire_delay = 1;
+      wait_serial(held.serial);
+      decode_mode = 0;
+      check_zero_mapping();
+    endtask
+
+    // Flush at every lane of a group with writers of register 0 in both halves, previous group in S1
+    // The branch sits on a writer of register 0, lane 1 or lane 8, so the checkpoint comes from a lane with no destination.
+    task zero_flush();
+      decode_group_t older;
+      decode_group_t group;
+      decode_group_t next;
+      int            branch_lane;
+      for (int lane = 0; lane < Lanes; lane++) begin
+        branch_lane = lane % 2 == 0 ? 1 : 8;
+        stream_settings();
+        decode_mode = 1;
+        wait_quiet();
+        older = blank_group();
+        group = blank_group();
+        next = blank_group();
+        for (int l = 0; l < Lanes; l++) begin
+          set_lane(older, l, l == 0 || l == 5 || l == 7 ? integer_register(0) : l % 2 == 1 ? fp_register(0) :
+                   integer_register(10 + l), integer_register(0), fp_register(0), 0);
+          set_lane(group, l, l == 1 || l == 4 || l == 5 || l == 8 ? integer_register(0) : l % 3 == 0 ? fp_register(0) :
+                   integer_register(20 + l), integer_register(0), integer_register(10 + (l + 1) % 10), l == branch_lane);
+          set_lane(next, l, l == 0 || l == 9 ? integer_register(0) : integer_register(20 + (l + 3) % 10),
+                   integer_register(20 + l), l % 2 == 1 ? fp_register(0) : integer_register(0), 0);
+        end
+        decode_script.push_back(older);
+        decode_script.push_back(group);
+        decode_script.push_back(make_group());
+        decode_script.push_back(make_group());
+        wait_serial(group.serial);
+        if (decode_script.size() != 0) begin
+          fail("bench: younger groups not yet taken by decode");
+        end
+        $display("rename_tb: zero_dest: flush of group %0d at lane %0d, branch at lane %0d, previous group in S1",
+                 group_of_serial(group.serial), lane, branch_lane);
+        flush_now(group_of_serial(group.serial), lane);
+        decode_script.push_back(next);
+        wait_serial(next.serial);
+        decode_mode = 0;
+        check_zero_mapping();
+      end
+    endtask
+
+    // Random groups over registers 0 and 1 of each class, with flushes and uneven retire
+    // Integer map word 0 is read during the traffic, because its low byte must read zero at all times.
+    task zero_random();
+      logic [31:0] value;
+      stream_settings();
+      lane_percent = 80;
+      register_span = 2;
+      branch_every_group = 1;
+      flush_permille = 30;
+      flush_restart_permille = 120;
+      retire_mode = RandomCount;
+      retire_percent = 50;
+      $display("rename_tb: zero_dest: random groups over registers 0 and 1");
+      for (int read = 0; read < 30; read++) begin
+        run_ticks(40 + random_below(20));
+        register_read(8'h00, value);
+        if (value[7:0] != 8'd0) begin
+          fail($sformatf("integer register 0 maps to tag %0d during traffic", value[7:0]));
+        end
+      end
+      flush_permille = 0;
+      flush_restart_permille = 0;
+      decode_mode = 0;
+      retire_mode = Prompt;
+      check_zero_mapping();
+    endtask
+
+    task test_zero_dest();
+      start_run();
+      zero_in_groups();
+      zero_starved();
+      zero_flush();
+      zero_random();
+      if (zero_register_lanes < 200) begin
+        fail("bench: too few writes to integer register 0");
+      end
+    endtask
+
   endclass
 
   rename_tests tests = new();
@@ -2205,9 +2446,6 @@
     if (random_state == 0) begin
       random_state = 1;
     end
-    `ifdef RENAME_ECO
-    model.integer_zero_has_no_tag = 1;
-    `endif
     $display("rename_tb: test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
     case (test_name)
       "workload": tests.test_workload();
@@ -2221,6 +2459,7 @@
       "regport": tests.test_regport();
       "counter_reset": tests.test_counter_reset();
       "random": tests.test_random();
+      "zero_dest": tests.test_zero_dest();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
