--- a/rtl/lb_fill.sv
+++ b/rtl/lb_fill.sv
@@ -432,6 +432,7 @@
   logic [LANES-1:0] third_from [LANES];
   logic [LANES-1:0] excess_from [LANES];
   logic [LANES-1:0] end_kind_from;
+  (* keep *) logic [LANES-1:0] third_last;
 
   always_comb begin
     for (int first = 0; first < LANES; first++) begin
@@ -448,6 +449,13 @@
     end
   end
 
+  // Read the third branch of each rest at the last lane
+  always_comb begin
+    for (int first = 0; first < LANES; first++) begin
+      third_last[first] = third_from[first][LANES-1];
+    end
+  end
+
   // Seek the start PC at an instruction start
   // A start PC at a direct jump gives an empty line, so the seek moves on to
   // the first instruction after the run of jumps that holds it. Every hit is
@@ -1379,6 +1387,10 @@
 
   assign armed_left = armed & any_valid & (pending_armed ? ~jump_only : (via_jump | seek_carry | (head_on & head_finish & ~(end_at_group_end & head_keep))));
 
+  // Read the cause of leaving the mode outside a purge and a start load
+  (* keep *) logic leave_cause;
+  assign leave_cause = ~enable | flush | (~build & (~armed | armed_left));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       home_pc <= '0;
