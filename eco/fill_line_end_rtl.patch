--- a/rtl/lb_fill.sv
+++ b/rtl/lb_fill.sv
@@ -137,6 +137,8 @@
   logic [47:0] home_pc;
   logic        armed;
   logic        armed_left;
+  logic        armed_waits;
+  logic        armed_ends;
   logic        pending_armed;
   logic        load_taken;
   logic        fill_on;
@@ -524,7 +526,7 @@
 
   // Ignore a miss of the armed start PC
 
-  assign load_taken = start_load & (flush | ~armed | (start_pc != home_pc));
+  assign load_taken = start_load & (flush | ~(armed | armed_waits) | (start_pc != home_pc));
   assign fill_on = enable & ~purge & ~flush & ~load_taken;
 
   // Select by a one-hot lane mask
@@ -729,6 +731,7 @@
   logic [47:0]      finish_exit;
   logic [LANES-1:0] next_third;
   logic             kind_end;
+  logic             rest_end;
   logic             second_end;
 
   always_comb begin
@@ -758,7 +761,16 @@
         end
       end
     end
-    kind_end = |(next_lane & end_kind_from) | |next_third;
+
+    // Count an instruction that is still open at the group end with the rest
+    rest_end = open_end_at_end;
+    if (next_carried) begin
+      rest_end = rest_end | ((5'(open_branches) + 5'(branches_before[LANES])) >= 5'd3);
+    end
+    for (int first = 0; first < LANES; first++) begin
+      rest_end = rest_end | (next_lane[first] & third_from[first][LANES-1]);
+    end
+    kind_end = |(next_lane & end_kind_from) | |next_third | rest_end;
   end
 
   // End a carried line that overflows in its turn
@@ -1420,7 +1432,9 @@
       spare_ok <= 1'b0;
     end else if (load_taken | ((~enable | flush | (~build & (~armed | armed_left))) & (mode != MODE_IDLE))) begin
       mode <= MODE_SEEK;
-      seek_any <= 1'b0;
+      // Seek any instruction while a dropped armed line waits for its exit, because a
+      // miss of its PC meanwhile leaves the unit armed, and it then goes on at that exit.
+      seek_any <= armed_ends | (armed_waits & fill_on & ~build);
       if (load_taken) begin
         start <= start_pc;
       end
@@ -1538,7 +1552,6 @@
   logic       second_done;
   logic       fresh_done;
   logic       armed_done;
-  logic       armed_waits;
   logic [3:0] finished;
   logic [1:0] finish_count;
   logic [1:0] newly_full;
@@ -1548,15 +1561,17 @@
   logic       drop_pending;
 
   // A line that ends with its group is finished by the next group holding a
-  // micro-op other than a direct jump. An unkept armed line that ends so while
-  // the lookup runs has left the mode by then, and drop_pending holds it.
+  // micro-op other than a direct jump. An unkept armed line that ends so has
+  // left the mode by then, and drop_pending holds it. A line that is still in
+  // the mode at its finishing group counts through fresh_done alone.
   always_comb begin
     exit_group = any_valid & ~jump_only;
     head_done = fill_on & (build | (armed & ~pending_armed & ~via_jump)) & any_valid & head_finish_now & ~(event_oversize & (open_room == room));
     second_done = fill_on & build & any_valid & double_end;
     fresh_done = fill_on & (build | armed) & line_fresh & exit_group;
     armed_waits = drop_pending | (armed_end & ~exit_pending);
-    armed_done = fill_on & armed_waits & exit_group;
+    armed_ends = fill_on & armed & ~pending_armed & ~via_jump & any_valid & head_finish & end_at_group_end;
+    armed_done = fill_on & armed_waits & exit_group & ~(active & line_fresh);
     newly_full = full & ~held_before;
     kept_count = 2'(newly_full[0]) + 2'(newly_full[1]);
   end
@@ -1570,7 +1585,7 @@
     end else begin
       finished <= {armed_done, fresh_done, second_done, head_done};
       held_before <= held;
-      armed_end <= fill_on & ~build & armed & ~pending_armed & ~via_jump & any_valid & head_finish & end_at_group_end;
+      armed_end <= armed_ends;
       drop_pending <= armed_waits & fill_on & ~exit_group;
     end
   end
