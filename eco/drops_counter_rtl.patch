diff -ruN a/rtl/lb_ctrl.sv b/rtl/lb_ctrl.sv
--- a/rtl/lb_ctrl.sv	2026-12-20 14:26:00.959031912 +0000
+++ b/rtl/lb_ctrl.sv	2026-12-20 14:44:19.611770512 +0000
@@ -50,6 +50,7 @@
   output logic        start_load,
   output logic [47:0] start_pc,
   input  logic        line_done,
+  input  logic [1:0]  line_drop,
   input  logic        dec_first,
   input  logic        dec_mismatch,
   input  logic        dec_miss,
@@ -91,8 +92,9 @@
   logic             clear_all_end;
   logic             clear_all_owed;
   logic [31:0]      read_value;
-  logic [3:0]       counter_event;
-  logic [3:0]       counter_clear;
+  logic [4:0]       counter_event;
+  logic [4:0]       counter_clear;
+  logic [1:0]       counter_step [5];
 
   // Walk the sets after reset
   always_ff @(posedge clk) begin
@@ -377,6 +379,7 @@
       4'd5: read_value = g_counter[1].value;
       4'd6: read_value = g_counter[2].value;
       4'd7: read_value = g_counter[3].value;
+      4'd8: read_value = g_counter[4].value;
       default: read_value = '0;
     endcase
   end
@@ -394,13 +397,21 @@
     end
   end
 
-  // Count hits, misses, mismatches and line writes
+  // Count hits, misses, mismatches, line writes and dropped lines
   assign counter_event[0] = dec_first;
   assign counter_event[1] = dec_miss;
   assign counter_event[2] = dec_first & dec_mismatch;
   assign counter_event[3] = line_done;
+  assign counter_event[4] = |line_drop;
 
-  for (genvar index = 0; index < 4; index++) begin : g_counter
+  // Step the drop counter by the lines dropped, which can be two in a cycle
+  assign counter_step[0] = 2'd1;
+  assign counter_step[1] = 2'd1;
+  assign counter_step[2] = 2'd1;
+  assign counter_step[3] = 2'd1;
+  assign counter_step[4] = line_drop;
+
+  for (genvar index = 0; index < 5; index++) begin : g_counter
     logic        counter_clk;
     logic [31:0] value;
 
@@ -417,7 +428,7 @@
       if (reset || counter_clear[index]) begin
         value <= '0;
       end else begin
-        value <= value + 32'd1;
+        value <= value + 32'(counter_step[index]);
       end
     end
   end
diff -ruN a/rtl/lb_fill.sv b/rtl/lb_fill.sv
--- a/rtl/lb_fill.sv	2026-12-20 14:26:00.959108035 +0000
+++ b/rtl/lb_fill.sv	2026-12-20 15:08:07.466879147 +0000
@@ -24,7 +24,8 @@
   output logic [47:0]         line_pc,
   output logic [SLOTS*64-1:0] line_uop,
   output logic [255:0]        line_meta,
-  input  logic                line_done
+  input  logic                line_done,
+  output logic [1:0]          line_drop
 );
 
   localparam int LANES = 8;
@@ -1322,6 +1323,62 @@
     end
   end
 
+  // Count the finished lines that are not kept
+  // The kept lines are taken from the buffer flags a cycle after their finishing
+  // group, which keeps the slot checks of the keep decision out of this logic.
+
+  logic       exit_group;
+  logic       head_done;
+  logic       second_done;
+  logic       fresh_done;
+  logic       armed_done;
+  logic       armed_waits;
+  logic [1:0] finish_count;
+  logic [1:0] newly_full;
+  logic [1:0] kept_count;
+  logic [1:0] finished;
+  logic [1:0] held_before;
+  logic       armed_end;
+  logic       drop_pending;
+
+  // A line that ends with its group is finished by the next group holding a
+  // micro-op other than a direct jump. An unkept armed line that ends so while
+  // the lookup runs has left the mode by then, and drop_pending holds it.
+  always_comb begin
+    exit_group = any_valid & ~jump_only;
+    head_done = fill_on & (build | (armed & ~pending_armed & ~via_jump)) & any_valid & head_finish_now & ~(event_oversize & (open_room == room));
+    second_done = fill_on & build & any_valid & double_end;
+    fresh_done = fill_on & (build | armed) & line_fresh & exit_group;
+    armed_waits = drop_pending | (armed_end & ~exit_pending);
+    armed_done = fill_on & armed_waits & exit_group;
+    finish_count = 2'(head_done) + 2'(second_done) + 2'(fresh_done) + 2'(armed_done);
+    newly_full = full & ~held_before;
+    kept_count = 2'(newly_full[0]) + 2'(newly_full[1]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      finished <= '0;
+      held_before <= '0;
+      armed_end <= 1'b0;
+      drop_pending <= 1'b0;
+    end else begin
+      finished <= finish_count;
+      held_before <= held;
+      armed_end <= fill_on & ~build & armed & ~pending_armed & ~via_jump & any_valid & head_finish & end_at_group_end;
+      drop_pending <= armed_waits & fill_on & ~exit_group;
+    end
+  end
+
+  // Register the drop count for the counter
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      line_drop <= '0;
+    end else begin
+      line_drop <= finished - kept_count;
+    end
+  end
+
   // Present the oldest finished line from its start slot
 
   logic [SLOTS-1:0] out_from;
diff -ruN a/rtl/lowick_lb.sv b/rtl/lowick_lb.sv
--- a/rtl/lowick_lb.sv	2026-12-20 14:26:00.959791156 +0000
+++ b/rtl/lowick_lb.sv	2026-12-20 14:28:02.295869457 +0000
@@ -124,6 +124,7 @@
   logic [SLOTS*64-1:0] line_uop;
   logic [255:0]       line_meta;
   logic               line_done;
+  logic [1:0]         line_drop;
   logic               fill_write;
   logic [1:0]         fill_way;
   logic [4:0]         fill_set;
@@ -205,6 +206,7 @@
     .start_load          (start_load),
     .start_pc            (start_pc),
     .line_done           (line_done),
+    .line_drop           (line_drop),
     .dec_first           (dec_first),
     .dec_mismatch        (dec_mismatch),
     .dec_miss            (dec_miss),
@@ -381,7 +383,8 @@
     .line_pc    (line_pc),
     .line_uop   (line_uop),
     .line_meta  (line_meta),
-    .line_done  (line_done)
+    .line_done  (line_done),
+    .line_drop  (line_drop)
   );
 
   lb_regport u_regport (
