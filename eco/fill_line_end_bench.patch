diff --git a/design.json b/design.json
index 94a761b..e8f9794 100644
--- a/design.json
+++ b/design.json
@@ -31,7 +31,7 @@
       "+test=workload +verilator+error+limit+100",
       "+test=takeover +verilator+error+limit+100",
       "+test=reset +verilator+rand+reset+1 +verilator+error+limit+100",
-      "+test=mismatch +period_ns=1.176 +verilator+error+limit+100",
+      "+test=mismatch +verilator+error+limit+100",
       "+test=fill_race +verilator+error+limit+100",
       "+test=fill_rate +verilator+error+limit+100",
       "+test=branches +verilator+error+limit+100",
@@ -39,7 +39,7 @@
       "+test=long_instr +verilator+error+limit+100",
       "+test=registers +verilator+error+limit+100",
       "+test=redirects +verilator+error+limit+100",
-      "+test=random +seed=3 +period_ns=1.176 +verilator+rand+reset+2 +verilator+seed+5 +verilator+error+limit+100"
+      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+5 +verilator+error+limit+100"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/lb_tb_directed.svh b/tb/lb_tb_directed.svh
index 7bf56cc..b85cd6a 100644
--- a/tb/lb_tb_directed.svh
+++ b/tb/lb_tb_directed.svh
@@ -242,13 +242,43 @@ task automatic displaced_trial(bit parity, int offset, int redirect_offset, outp
   check_counters();
 endtask
 
+// Find the edge at which a register access started at the alignment is accepted
+// A read of drops is swept over a dropped line, whose count is added at edge E+3 when its
+// finishing group is sampled at edge E. A read accepted at E+3 returns the old count and one
+// accepted later the new count, so the first retire offset whose read misses the drop puts the
+// acceptance at E+3. The trial gives E+2, counted from the alignment.
+task automatic find_acceptance(bit parity, output int accept);
+  int value;
+  int count_at;
+  int first_value;
+  accept = -1;
+  first_value = -1;
+  for (int offset = 0; offset < CLEAR_SWEEP && accept < 0; offset++) begin
+    five_trial(0, offset, parity, value, count_at);
+    if (offset == 0)
+      first_value = value;
+    if (value == 0 && count_at >= 0)
+      accept = count_at + 1;
+  end
+  if (first_value != 1 || accept < 0) begin
+    fail($sformatf("bench: the read sweep at parity %0d does not cross the edge that counts a drop", parity));
+    accept = -1;
+  end else begin
+    note($sformatf("parity %0d: a register access started at the alignment is accepted at edge +%0d", parity, accept));
+  end
+endtask
+
 task automatic displaced_write();
   int last [2];
+  int accept [2];
   int wrote;
   int with_redirect;
-  max_cycles = max_cycles + 16000;
+  max_cycles = max_cycles + 16000 + 2 * 300 * CLEAR_SWEEP;
   note("mismatch: a line write displaced by a redirect while invalidate-all waits");
   for (int parity = 0; parity < 2; parity++) begin
+    find_acceptance(parity, accept[parity]);
+    if (accept[parity] < 0)
+      continue;
 
     // Find the last retire offset whose write goes ahead of the command
     last[parity] = -1;
@@ -265,16 +295,17 @@ task automatic displaced_write();
     end
     note($sformatf("parity %0d: the write goes ahead of the command up to retire offset %0d", parity, last[parity]));
 
-    // Sweep the redirect over the edges after the acceptance
-    // The command is accepted 8 cycles after the alignment (a reg_clk flop and two
-    // synchronizer flops), so these redirects arrive while it waits for the write. The
-    // write edge is the edge after the acceptance, and only a redirect sampled there can
-    // read the tags at it, cancel the write and so leave the line to the purge.
-    for (int r = 9; r <= 13; r++) begin
+    // Sweep the redirect from the acceptance edge on
+    // The command is accepted in the cycle that ends at the edge found by the read sweep, so
+    // these redirects arrive while it waits for the write. The write edge is that edge, and
+    // only a redirect sampled there can read the tags at it, cancel the write and so leave the
+    // line to the purge.
+    for (int r = accept[parity]; r <= accept[parity] + 4; r++) begin
       displaced_trial(parity, last[parity], r, with_redirect);
       note($sformatf("parity %0d: redirect %0d cycles after the alignment, write %s", parity, r, outcome_word(with_redirect)));
-      if (!with_redirect && r != 9)
-        fail($sformatf("a line write that had begun when invalidate-all was accepted was dropped by a redirect sampled %0d cycles after the alignment, which cannot read the tags at its write edge; it must be completed first (Mismatch counts and invalidation, Line write)", r));
+      if (!with_redirect && r != accept[parity])
+        fail($sformatf("a line write that had begun when invalidate-all was accepted at edge +%0d was dropped by a redirect sampled %0d cycles after the alignment, which cannot read the tags at its write edge; it must be completed first (Mismatch counts and invalidation, Line write)",
+                       accept[parity], r));
     end
   end
   enter_miss(NOWHERE + 48'h2c0);
@@ -361,6 +392,7 @@ endtask
 // Run one directed phase alone
 task automatic test_directed();
   string phase;
+  string path;
   if (!$value$plusargs("phase=%s", phase))
     phase = "probe_command";
   max_cycles = 40000;
@@ -373,6 +405,11 @@ task automatic test_directed();
     "held_redirect": held_redirect_cycle();
     "displaced_write": displaced_write();
     "count_line": count_line_rewrite();
+    "replay": begin
+      if (!$value$plusargs("program=%s", path))
+        path = "tests/cases/random_program_10.hex";
+      replay_program(path);
+    end
     default: fail($sformatf("bench: unknown phase %s", phase));
   endcase
 endtask
@@ -395,7 +432,9 @@ typedef struct {
 bit program_recording = 0;
 bit program_stopping = 0;
 bit program_replaying = 0;
+bit program_exact = 0;
 int program_rises [$];
+int program_latest;
 int program_origin;
 bit program_dump_on = 0;
 program_event_t program_events [$];
@@ -416,8 +455,8 @@ endtask
 task automatic program_record_start(int program_seed, int aligned_at);
   if (!program_dump_on)
     return;
-  program_line($sformatf("# random program of seed %0d, written by the testbench's program dump: build/bench/verilator/bench +test=random +program_dump=%0d +period_ns=1.176 | sed -n 's/^PROGRAM //p'",
-                         program_seed, program_seed));
+  program_line($sformatf("# random program of seed %0d, written by the testbench's program dump: build/bench/verilator/bench +test=random +program_dump=%0d +period_ns=%0.3f | sed -n 's/^PROGRAM //p'",
+                         program_seed, program_seed, core_period));
   program_line("# hex fields; c index pc micro-ops kind target behaviour period special; s cycles from the alignment to the window; then by cycle offset in the window:");
   program_line("# r offset pc (redirect), f offset index or F offset pc (fetch), p offset directions (response), g offset index micro-op lanes taken (retire group), w offset write address data (register request), e offset (end)");
   for (int i = 0; i < code_count; i++)
@@ -441,6 +480,7 @@ always @(posedge core_clk) begin
     int j;
     int step_i;
     int step_j;
+    bit step_dir;
     int lanes;
     int mask;
     bit [47:0] pc;
@@ -471,15 +511,20 @@ always @(posedge core_clk) begin
         mask = 0;
         step_i = i;
         step_j = j;
+        step_dir = 0;
         for (int l = 0; l < lanes; l++) begin
           if (ret_pc[48 * l +: 48] != code_pc[step_i] || ret_uop[64 * l +: 64] != uop_value(code_pc[step_i], step_j))
             fail($sformatf("bench: retire lane %0d does not follow the program walk in the recording", l));
-          if (code_kind[step_i] == K_COND && step_j == code_uops[step_i] - 1 && ret_taken[l])
-            mask = mask | (1 << l);
+          if (code_kind[step_i] == K_COND && step_j == code_special[step_i]) begin
+            step_dir = ret_taken[l];
+            if (ret_taken[l])
+              mask = mask | (1 << l);
+          end
           step_j = step_j + 1;
           if (step_j == code_uops[step_i]) begin
             step_j = 0;
-            pc = next_pc_of(step_i, ret_taken[l]);
+            pc = next_pc_of(step_i, step_dir);
+            step_dir = 0;
             step_i = pc_index.exists(pc) ? pc_index[pc] : 0;
           end
         end
@@ -501,8 +546,12 @@ always @(posedge reg_req) begin
   if (program_replaying) begin
     if (program_rises.size() == 0)
       fail("bench: a register request rose in the replay where the recording has none");
-    else if (cycle - program_origin != program_rises[0])
+    else if (program_exact && cycle - program_origin != program_rises[0])
       fail($sformatf("bench: a register request rose %0d cycles into the replay, recorded at %0d", cycle - program_origin, program_rises[0]));
+    else if (cycle - program_origin < program_rises[0] - 2)
+      fail($sformatf("bench: a register request rose %0d cycles into the replay, before the cycle %0d that its access waits for", cycle - program_origin, program_rises[0] - 2));
+    else if (cycle - program_origin - program_rises[0] > program_latest)
+      program_latest = cycle - program_origin - program_rises[0];
     if (program_rises.size() > 0)
       void'(program_rises.pop_front());
   end
@@ -584,6 +633,7 @@ task automatic program_drive(int offset, ref int next);
   int lanes;
   bit [47:0] pc;
   bit taken;
+  bit dir;
   pred_rsp_valid = 1'b0;
   while (next < program_events.size() && program_events[next].offset <= offset) begin
     if (program_events[next].offset == offset) begin
@@ -606,6 +656,7 @@ task automatic program_drive(int offset, ref int next);
           i = int'(program_events[next].value);
           j = program_events[next].first;
           lanes = program_events[next].count;
+          dir = 0;
           for (int l = 0; l < lanes; l++) begin
             pc = code_pc[i];
             taken = program_events[next].mask[l];
@@ -614,7 +665,8 @@ task automatic program_drive(int offset, ref int next);
             ret_pc[48 * l +: 48] = pc;
             ret_kind[3 * l +: 3] = uop_kind(i, j);
             ret_eoi[l] = (j == code_uops[i] - 1);
-            if (code_kind[i] == K_COND && j == code_uops[i] - 1) begin
+            if (code_kind[i] == K_COND && j == code_special[i]) begin
+              dir = taken;
               ret_taken[l] = taken;
               ret_alt_pc[48 * l +: 48] = taken ? code_fall[i] : code_target[i];
             end
@@ -627,7 +679,8 @@ task automatic program_drive(int offset, ref int next);
             j = j + 1;
             if (j == code_uops[i]) begin
               j = 0;
-              pc = next_pc_of(i, taken);
+              pc = next_pc_of(i, dir);
+              dir = 0;
               i = pc_index.exists(pc) ? pc_index[pc] : i;
             end
           end
@@ -672,18 +725,22 @@ task automatic program_registers(int origin);
 endtask
 
 // Replay a fixed program from a full reset
-// The clocks return to their phase at time zero every 1470 ns, so the register crossings meet
-// the same core edges as in the recording.
+// The clocks return to their phase at time zero every 1470 ns. At the period of the recording
+// the register crossings therefore meet the same core edges as in the recording, and the replay
+// repeats it cycle for cycle. At another period the core ports are driven at their recorded
+// cycles and each register access rises at the first reg_clk edge after its recorded cycle less
+// two, so register events land a few cycles away from where they were recorded. The scoreboard
+// judges the outputs as in any run, and only the cycle of each rise is no longer compared.
+localparam real PROGRAM_PERIOD_NS = 1.176;
+
 task automatic replay_program(string path);
   realtime start;
   int aligned_at;
   int origin;
   int next;
   bit ok;
-  if (core_period < 1.175 || core_period > 1.177) begin
-    fail($sformatf("bench: the fixed program %s needs the core_clk period of 1.176 ns that it was recorded at", path));
-    return;
-  end
+  program_exact = (core_period > PROGRAM_PERIOD_NS - 0.001 && core_period < PROGRAM_PERIOD_NS + 0.001);
+  program_latest = 0;
   start = 1470.0 * real'($rtoi($realtime / 1470.0) + 1);
   while ($realtime < start - 0.1)
     @(tick);
@@ -698,9 +755,18 @@ task automatic replay_program(string path);
   aligned_at = cycle;
   start_up();
   forbid_hit = 0;
-  if (cycle - aligned_at != program_start)
+  if (program_exact && cycle - aligned_at != program_start)
     fail($sformatf("bench: the replay window of %s starts %0d cycles after the alignment, recorded at %0d", path, cycle - aligned_at, program_start));
-  origin = cycle;
+
+  // Start the window at its recorded cycle, or later by an even number of cycles
+  // The lookup parity follows the reset release, which keeps its cycle at any period, so an even
+  // shift keeps every recorded input on its side of the parity.
+  origin = aligned_at + program_start;
+  while (origin < cycle)
+    origin = origin + 2;
+  if (origin != aligned_at + program_start)
+    note($sformatf("random: the window of %s starts %0d cycles later than recorded, after a longer start-up at %0.3f ns", path, origin - aligned_at - program_start, core_period));
+  wait_edge(origin);
   program_origin = origin;
   program_rises.delete();
   foreach (program_events[k])
@@ -718,6 +784,8 @@ task automatic replay_program(string path);
   program_replaying = 0;
   if (program_rises.size() != 0)
     fail($sformatf("bench: %0d recorded register requests did not rise in the replay of %s", program_rises.size(), path));
+  if (!program_exact)
+    note($sformatf("random: register requests of %s rose up to %0d cycles after their recorded cycles", path, program_latest));
   fetch_on = 0;
   enter_miss(NOWHERE);
   check_counters();
diff --git a/tb/lb_tb_drive.svh b/tb/lb_tb_drive.svh
index bebc845..e62e53e 100644
--- a/tb/lb_tb_drive.svh
+++ b/tb/lb_tb_drive.svh
@@ -64,6 +64,7 @@ task automatic init_drive();
   retired_uops = 0;
   retire_last_cycle = 0;
   retire_pause = 0;
+  retire_plan.delete();
   pause_left = 0;
   paused_lines = 0;
   for (int i = 0; i < MAX_CODE; i++) begin
@@ -136,6 +137,7 @@ task automatic retire_start(bit [47:0] pc, int rate, bit whole, int gap_percent)
   retire_budget = -1;
   retire_stop_visits = 0;
   retire_pause = 0;
+  retire_plan.delete();
   pause_left = 0;
   paused_lines = model_lines;
   forbid_hit = 0;
@@ -286,6 +288,7 @@ int retire_conds;
 
 task automatic drive_retire();
   int lanes;
+  int limit;
   int i;
   int n;
   bit [47:0] next;
@@ -302,7 +305,12 @@ task automatic drive_retire();
   if (pause_left > 0) begin
     pause_left = pause_left - 1;
   end else if (retire_on && !(retire_gap > 0 && chance(retire_gap))) begin
-    while (retire_on && lanes < LANES && (lanes < retire_rate || (retire_whole && retire_uop != 0))) begin
+
+    // Take the size of this group from the plan, where a case gives one
+    limit = LANES;
+    if (retire_plan.size() > 0)
+      limit = retire_plan.pop_front();
+    while (retire_on && lanes < limit && (lanes < retire_rate || (retire_whole && retire_uop != 0))) begin
 
       // Move or stop at an instruction boundary
       if (retire_uop == 0 && restart_pending)
@@ -323,7 +331,7 @@ task automatic drive_retire();
       ret_pc[48 * lanes +: 48] = code_pc[i];
       ret_kind[3 * lanes +: 3] = uop_kind(i, retire_uop);
       ret_eoi[lanes] = (retire_uop == n - 1);
-      if (code_kind[i] == K_COND && retire_uop == n - 1) begin
+      if (code_kind[i] == K_COND && retire_uop == code_special[i]) begin
         ret_taken[lanes] = retire_dir;
         ret_alt_pc[48 * lanes +: 48] = retire_dir ? code_fall[i] : code_target[i];
       end else begin
diff --git a/tb/lb_tb_drops.svh b/tb/lb_tb_drops.svh
index bb04ec7..e123d60 100644
--- a/tb/lb_tb_drops.svh
+++ b/tb/lb_tb_drops.svh
@@ -136,7 +136,7 @@ endtask
 // Retire the finishing group of a fifth-branch line at an offset from an aligned register access
 // The access is a clear of drops or a read of it. The fill unit waits for the line's first
 // micro-op, so line B is the only line finished, and it is dropped under rule (b).
-task automatic five_trial(bit clear, int offset, output int value, output int count_at);
+task automatic five_trial(bit clear, int offset, bit parity, output int value, output int count_at);
   bit [31:0] data;
   int start;
   enter_miss(at(BASE_FIVE, 3));
@@ -145,7 +145,7 @@ task automatic five_trial(bit clear, int offset, output int value, output int co
   retire_start(at(BASE_FIVE, 0), 8, 0, 0);
   retire_stop_at(at(BASE_FIVE, 6), 1);
   wait_retire_done(50);
-  align_to_registers(1);
+  align_to_registers(parity);
   start = cycle;
   fork
     begin
@@ -196,8 +196,8 @@ task automatic clear_against_drop();
   max_cycles = max_cycles + 300 * 2 * CLEAR_SWEEP;
   note("drops: a read and a clear of drops swept over the edge that counts a drop");
   for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
-    five_trial(0, offset, read_value[offset], read_at[offset]);
-    five_trial(1, offset, clear_value[offset], clear_at[offset]);
+    five_trial(0, offset, 1, read_value[offset], read_at[offset]);
+    five_trial(1, offset, 1, clear_value[offset], clear_at[offset]);
     note($sformatf("offset %0d: drop counted at edge +%0d, read returned %0d; with a clear, counted at edge +%0d, drops then read %0d",
                    offset, read_at[offset], read_value[offset], clear_at[offset], clear_value[offset]));
   end
diff --git a/tb/lb_tb_fill_rules.svh b/tb/lb_tb_fill_rules.svh
index ca246c7..bbd1b13 100644
--- a/tb/lb_tb_fill_rules.svh
+++ b/tb/lb_tb_fill_rules.svh
@@ -506,6 +506,7 @@ endtask
 // must be resident and whole as well, and the lines in looked are looked up so that the
 // scoreboard judges whatever is delivered for them.
 int case_pause;
+int case_plan [$];
 int case_fifth_lines;
 int case_finished;
 int case_written;
@@ -534,6 +535,7 @@ task automatic line_write_case(string what, bit [47:0] start, bit [47:0] from, i
   rules_start(start);
   retire_start(from, rate, 0, 0);
   retire_pause = case_pause;
+  retire_plan = case_plan;
 
   // Pause before pause_pc until every finished line has been written
   if (pause_pc != '0) begin
diff --git a/tb/lb_tb_line_ends.svh b/tb/lb_tb_line_ends.svh
new file mode 100644
index 0000000..97f3263
--- /dev/null
+++ b/tb/lb_tb_line_ends.svh
@@ -0,0 +1,467 @@
+// Group rest and restart cases
+
+localparam bit [47:0] BASE_OVER_REST = 48'h19d4_7b20_9000;
+localparam bit [47:0] BASE_PAST_REST = 48'h19d4_7b20_a000;
+localparam bit [47:0] BASE_OPEN_RETURN = 48'h19d4_7b20_b000;
+localparam bit [47:0] BASE_OPEN_BRANCH = 48'h19d4_7b20_c000;
+localparam bit [47:0] BASE_RESTART = 48'h3a6b_5c00_2200;
+
+// Build a 12-slot line before an oversize instruction whose serializing micro-op is its third
+// At eight micro-ops a cycle the line is finished by the group that holds micro-ops 4 to 11 of
+// the instruction. The rest then begins at micro-op 0, in the group before, and holds the
+// serializing micro-op, while the instruction goes on for two more groups.
+task automatic prog_over_rest();
+  place_at(BASE_OVER_REST);
+  plain(4);
+  plain(4);
+  plain(4);
+  serial(SLOTS + 4, 2);
+  plain(4);
+  plain(2);
+  serial(1, 0);
+  plain(3);
+  plain(1);
+endtask
+
+// Build an oversize instruction followed by an instruction that continues past its group
+// At eight micro-ops a cycle the oversize instruction ends in lane 1 of its third group, and the
+// next instruction holds a serializing micro-op in lane 3 and ends in the group after.
+task automatic prog_past_rest();
+  place_at(BASE_PAST_REST);
+  plain(SLOTS + 2);
+  serial(8, 1);
+  plain(3);
+  serial(1, 0);
+  plain(2);
+  plain(1);
+endtask
+
+// Build a four-slot line followed by an instruction whose return is its third micro-op
+// The first group holds the line and micro-ops 0 to 3 of the instruction, which ends in the next.
+task automatic prog_open_return();
+  place_at(BASE_OPEN_RETURN);
+  plain(3);
+  serial(1, 0);
+  ret_at(6, 2, at(BASE_OPEN_RETURN, 3));
+  plain(2);
+  serial(1, 0);
+  plain(4);
+  plain(1);
+endtask
+
+// Build a three-slot line followed by two branches and an instruction whose branch is its second micro-op
+// The first group holds the line, both branches and micro-ops 0 to 2 of the instruction, so its
+// rest holds three conditional branches although the instruction ends in the next group.
+task automatic prog_open_branch();
+  place_at(BASE_OPEN_BRANCH);
+  plain(2);
+  serial(1, 0);
+  cond(1, NOWHERE + 48'h680, B_NT);
+  cond(1, NOWHERE + 48'h684, B_NT);
+  cond_at(5, 1, NOWHERE + 48'h688, B_NT);
+  plain(2);
+  serial(1, 0);
+  plain(3);
+  plain(1);
+endtask
+
+// Build a line that ends in lane f-1, then two branches and an instruction whose branch is in lane 7
+// The instruction starts in lane f+1 and ends in the next group, so the rest of the first group,
+// from lane f on, holds three conditional branches, the third in its last lane.
+localparam bit [47:0] BASE_REST_LANES = 48'h19d4_7b20_d000;
+
+task automatic prog_rest_lane(int f);
+  place_at(BASE_REST_LANES + 48'(f * 'h100));
+  if (f > 1)
+    plain(f - 1);
+  serial(1, 0);
+  cond(1, NOWHERE + 48'h690, B_NT);
+  cond(1, NOWHERE + 48'h694, B_NT);
+  cond_at(7 - f, 5 - f, NOWHERE + 48'h698, B_NT);
+  plain(2);
+  serial(1, 0);
+  plain(3);
+  plain(1);
+endtask
+
+// Build a three-slot line whose group goes on to a return, and the line that the return ends
+task automatic prog_restart();
+  place_at(BASE_RESTART);
+  plain(2);
+  serial(1, 0);
+  plain(1);
+  ret(1, at(BASE_RESTART, 4));
+  plain(2);
+  serial(1, 0);
+  plain(3);
+endtask
+
+// Retire one pass from a start PC at eight micro-ops a cycle
+task automatic rest_pass(bit [47:0] start, bit [47:0] stop_pc, int lines, string what);
+  note($sformatf("line ends: %s", what));
+  invalidate_all(what);
+  clear_counters();
+  enter_miss(start);
+  retire_start(start, 8, 0, 0);
+  retire_stop_at(stop_pc, 1);
+  wait_retire_done(100);
+  wait_cycles(write_bound + 4);
+  expect_fills(lines, what);
+endtask
+
+// Look a line up alone and check its length and exit
+task automatic expect_line(bit [47:0] pc, int length, bit [47:0] next, int stop, string what);
+  bit found;
+  look_up_line(pc, stop, found);
+  if (!found)
+    fail($sformatf("line %h was not written whole, but %s (Line end rules, Line write)", pc, what));
+  else if (delivered_len[pc] != length || delivered_next[pc] != next)
+    fail($sformatf("line %h delivered %0d micro-ops with dec_next_pc %h, expected %0d and %h because %s (Line end rules)",
+                   pc, delivered_len[pc], delivered_next[pc], length, next, what));
+endtask
+
+// Look a line up alone and check that it misses
+task automatic expect_no_line(bit [47:0] pc, int stop, string what);
+  int prior;
+  prior = delivered.exists(pc) ? delivered[pc] : 0;
+  redirect_driven(pc);
+  wait_cycles(12);
+  if ((delivered.exists(pc) ? delivered[pc] : 0) != prior || last_miss_pc != pc)
+    fail($sformatf("a line at %h was written, but %s (Line end rules)", pc, what));
+  enter_miss(NOWHERE + 48'h5c0 + 48'(4 * stop));
+endtask
+
+// Drop the rest of a finishing group at a line end of an unfinished instruction
+// In each case the rest of the group that finishes the first line holds a serializing micro-op,
+// a return or a third conditional branch of an instruction that goes on into the next group.
+// The rest is dropped, and the fill unit waits for a PC that the single pass does not retire
+// again, so no later line may be written.
+task automatic group_rest_cases();
+  bit [47:0] x;
+  max_cycles = max_cycles + 5000;
+
+  // Case: the rest begins at an oversize instruction that does not fit the line before it
+  x = at(BASE_OVER_REST, 3);
+  rest_pass(BASE_OVER_REST, at(BASE_OVER_REST, 8), 1,
+            "a 12-slot line finished by the group of an oversize instruction's fifth micro-op, whose rest holds its serializing micro-op");
+  expect_line(BASE_OVER_REST, 12, x, 70, "it ends before the oversize instruction, with no other line waiting");
+  expect_no_line(at(BASE_OVER_REST, 4), 71, "the fill unit waits for the exit of the line before the oversize instruction once the rest of its finishing group is dropped");
+
+  // Case: the rest past an oversize instruction holds an instruction that continues
+  rest_pass(BASE_PAST_REST, at(BASE_PAST_REST, 5), 0,
+            "an oversize instruction that ends in a group whose rest past it holds a serializing micro-op of an unfinished instruction");
+  expect_no_line(at(BASE_PAST_REST, 1), 72, "the rest past the oversize instruction holds a serializing micro-op, so it is dropped");
+  expect_no_line(at(BASE_PAST_REST, 2), 73, "the fill unit waits for the instruction after the oversize one");
+
+  // Case: a return in an unfinished instruction of the rest
+  rest_pass(BASE_OPEN_RETURN, at(BASE_OPEN_RETURN, 6), 1,
+            "a four-slot line whose finishing group goes on into an instruction with a return in that group");
+  expect_line(BASE_OPEN_RETURN, 4, at(BASE_OPEN_RETURN, 2), 74, "it ends at its serializing micro-op, with no other line waiting");
+  expect_no_line(at(BASE_OPEN_RETURN, 2), 75, "the return of the unfinished instruction is a second line end in the rest of the group");
+
+  // Case: a third conditional branch in an unfinished instruction of the rest
+  rest_pass(BASE_OPEN_BRANCH, at(BASE_OPEN_BRANCH, 8), 1,
+            "a three-slot line whose finishing group holds two branches and the branch of an unfinished instruction");
+  expect_line(BASE_OPEN_BRANCH, 3, at(BASE_OPEN_BRANCH, 2), 76, "it ends at its serializing micro-op, with no other line waiting");
+  expect_no_line(at(BASE_OPEN_BRANCH, 2), 77, "the three conditional branches of the rest, one in an unfinished instruction, are a second line end");
+
+  // Case: the same rest beginning in each lane from 1 to 5
+  for (int f = 1; f <= 5; f++) begin
+    x = BASE_REST_LANES + 48'(f * 'h100);
+    rest_pass(x, at(x, (f > 1) ? 8 : 7), 1,
+              $sformatf("a line ending in lane %0d, whose rest holds two branches and the branch of an unfinished instruction in lane 7", f - 1));
+    expect_line(x, f, at(x, (f > 1) ? 2 : 1), 81 + 2 * f, "it ends at its serializing micro-op, with no other line waiting");
+    expect_no_line(at(x, (f > 1) ? 2 : 1), 82 + 2 * f, $sformatf("the rest from lane %0d holds three conditional branches, one in an unfinished instruction", f));
+  end
+  check_counters();
+endtask
+
+// Restart after invalidate-all while the fill unit waits for the exit of a line
+// The first group finishes line A and holds a return in its rest, so the fill unit waits for
+// A's exit 3 when invalidate-all comes. After the walk it must wait for A's start PC, which the
+// miss latched. A pass from the exit then builds nothing, and a pass from A's start builds A.
+// No redirect or miss may come between the passes, since either would latch a new start PC.
+task automatic restart_case();
+  bit [47:0] start;
+  bit [47:0] resync;
+  bit [31:0] fills;
+  bit [31:0] drops;
+  max_cycles = max_cycles + 1500;
+  start = BASE_RESTART;
+  resync = at(BASE_RESTART, 2);
+  note("registers: invalidate-all while the fill unit waits for the exit of a line");
+  reg_write_word(A_INVALIDATE, 32'h1);
+  wait_cycles(80);
+  enter_miss(start);
+  retire_start(start, 8, 0, 0);
+  retire_stop_at(at(BASE_RESTART, 6), 1);
+  wait_retire_done(50);
+  invalidate_all("the fill unit waiting for the exit of a line whose finishing group held a return");
+  clear_counters();
+
+  // Retire from the exit, then from the start PC
+  retire_start(resync, 8, 0, 0);
+  retire_stop_at(at(BASE_RESTART, 6), 1);
+  wait_retire_done(50);
+  wait_cycles(write_bound + 4);
+  reg_read(A_FILLS, fills);
+  reg_read(A_DROPS, drops);
+  if (fills != 0 || drops != 0)
+    fail($sformatf("fills %0d and drops %0d after a pass from %h, the exit that the fill unit waited for when invalidate-all came; after the walk it must wait for %h, the start PC of the last miss (Mismatch counts and invalidation, Fill)",
+                   fills, drops, resync, start));
+  clear_counters();
+  retire_start(start, 8, 0, 0);
+  retire_stop_at(at(BASE_RESTART, 6), 1);
+  wait_retire_done(50);
+  wait_cycles(write_bound + 4);
+  expect_fills(1, "a pass from the start PC of the last miss after invalidate-all");
+  expect_line(start, 3, resync, 78, "after invalidate-all the fill unit waits for the start PC that the last miss latched");
+  expect_no_line(resync, 79, "after invalidate-all the fill unit waits for the start PC of the last miss, not for the exit it waited for before");
+  check_counters();
+endtask
+
+// Keep an ended line armed until its finishing group while its PC misses
+// Four branches and then line A fill one group, so that A holds the fifth branch of the group,
+// ends in the last lane and is always dropped. A redirect to A's start PC arms the fill unit
+// and starts a lookup of A's old copy, which mismatches at threshold 0, so the lookup of the
+// same PC misses after A has ended and before its finishing group. The fill unit is still
+// armed for A, so the miss changes nothing: A is finished and counted as a drop, and the unit
+// goes on at A's exit 3 and writes line B there.
+localparam bit [47:0] BASE_ARMED_MISS = 48'h6e47_d3a0_6100;
+
+task automatic prog_armed_miss();
+  place_at(BASE_ARMED_MISS);
+  for (int k = 0; k < 4; k++)
+    cond(1, NOWHERE + 48'h6a0 + 48'(4 * k), B_NT);
+  cond(1, at(BASE_ARMED_MISS, 4), B_NT);
+  plain(2);
+  serial(1, 0);
+  plain(3);
+  serial(1, 0);
+  plain(4);
+  plain(1);
+endtask
+
+task automatic armed_miss_case();
+  bit [47:0] line;
+  bit [47:0] next;
+  int fills_before;
+  int drops_before;
+  int fills;
+  int drops;
+  int e;
+  max_cycles = max_cycles + 1500;
+  line = at(BASE_ARMED_MISS, 4);
+  next = at(BASE_ARMED_MISS, 7);
+  note("takeover: an armed line that ends with its group stays armed while its PC misses");
+  invalidate_all("before an armed line whose PC misses before its finishing group");
+
+  // Write the line alone, with its branch not taken and exit 0 at its own start
+  enter_miss(line);
+  retire_start(line, 8, 0, 0);
+  retire_stop_at(at(BASE_ARMED_MISS, 10), 1);
+  wait_retire_done(50);
+  wait_cycles(write_bound + 4);
+  expect_line(line, 4, next, 80, "it is finished with no other line waiting");
+
+  // Arm for the line, and let its lookup mismatch until it misses
+  set_control(1, 1, 0);
+  predictor_table[line] = 3'b001;
+  read_line_counters(fills_before, drops_before);
+  e = cycle + 4;
+  redirect_at(e, line);
+  wait_edge(e + 1);
+  retire_start(BASE_ARMED_MISS, 8, 0, 0);
+  retire_stop_at(next, 1);
+  wait_retire_done(20);
+
+  // Retire the finishing group once the miss has come
+  wait_edge(e + 20);
+  if (last_miss_pc != line || last_miss_edge < e)
+    fail($sformatf("bench: the lookup of %h did not miss after its mismatch at threshold 0 before its finishing group", line));
+  retire_start(next, 8, 0, 0);
+  retire_stop_at(at(BASE_ARMED_MISS, 10), 1);
+  wait_retire_done(50);
+  wait_cycles(write_bound + 4);
+  predictor_table.delete(line);
+  set_control(1, 1, 2);
+  read_line_counters(fills, drops);
+  if (fills - fills_before != 1 || drops - drops_before != 1)
+    fail($sformatf("fills rose by %0d and drops by %0d, expected 1 and 1: line %h, dropped as the fifth branch of its group, stays armed until its finishing group although its PC missed, and line %h at its exit is then written (Fill, Line write)",
+                   fills - fills_before, drops - drops_before, line, next));
+  expect_line(next, 4, at(BASE_ARMED_MISS, 9), 81, "the fill unit goes on at the exit of the armed line that its missing PC did not restart");
+  check_counters();
+endtask
+
+// Write a carried line whose first slots stay in the head line's buffer
+// Line A holds a 13-micro-op instruction and the instruction after it, and ends at the direct
+// jump in the last lane of its second group. The third group therefore finishes A with no rest
+// to check, finishes the one-slot line B at the two jumps after it, and begins line C and the
+// 15-micro-op instruction that does not fit after C. That instruction starts line D, which is
+// carried while A and B wait. The last group finishes C at the instruction's thirteenth
+// micro-op and D at the second micro-op of the instruction after it. Rules (a) and (c) let the
+// fill unit drop C and D, but a line that is written must hold its own micro-ops, so D is looked
+// up whatever the counters say.
+localparam bit [47:0] BASE_SPLIT_OVER = 48'h6e47_d3a0_6400;
+localparam int SPLIT_OVER_IDLE = 3;
+
+task automatic prog_split_over();
+  place_at(BASE_SPLIT_OVER + 48'hd4);
+  plain(13);
+  plain(2);
+  jump(BASE_SPLIT_OVER);
+  place_at(BASE_SPLIT_OVER);
+  plain(1);
+  jump(BASE_SPLIT_OVER + 48'hc);
+  place_at(BASE_SPLIT_OVER + 48'hc);
+  jump(BASE_SPLIT_OVER + 48'h10);
+  plain(3);
+  plain(1);
+  plain(15);
+  plain(2);
+  plain(1);
+endtask
+
+// Retire the groups 8, 8, 8, idle, 8, 1 and 7 micro-ops wide, with more idle cycles in turn
+task automatic split_over_cases();
+  bit [47:0] kept [$];
+  bit [47:0] looked [$];
+  bit [47:0] expected [$];
+  bit [47:0] start;
+  bit [47:0] carried;
+  start = BASE_SPLIT_OVER + 48'hd4;
+  carried = BASE_SPLIT_OVER + 48'h18;
+  kept = '{start, BASE_SPLIT_OVER};
+  looked = '{carried};
+  expected = '{start, BASE_SPLIT_OVER, BASE_SPLIT_OVER + 48'h10, carried};
+  for (int idle = 0; idle <= SPLIT_OVER_IDLE; idle++) begin
+    case_plan = '{8, 8, 8};
+    for (int k = 0; k < idle; k++)
+      case_plan.push_back(0);
+    case_plan.push_back(8);
+    case_plan.push_back(1);
+    case_plan.push_back(7);
+    line_write_case($sformatf("carried line %h overflows in its turn while lines A and B wait, %0d idle cycles after its first micro-op", carried, idle),
+                    start, start, 8, '0, BASE_SPLIT_OVER + 48'h20, 1, kept, looked);
+    case_plan.delete();
+    if (rule_line_pc.size() != expected.size())
+      fail($sformatf("bench: the carried line case finished %0d lines, not %0d", rule_line_pc.size(), expected.size()));
+    else
+      foreach (expected[n])
+        if (rule_line_pc[n] != expected[n])
+          fail($sformatf("bench: line %0d of the carried line case starts at %h, not %h", n, rule_line_pc[n], expected[n]));
+  end
+endtask
+
+// Keep a line armed through a takeover when it ended while the block was stopped
+// A miss arms the fill unit for line L, which one group begins with its group's fifth branch
+// and ends with a return in the last lane, so rule (b) drops it and its finishing group is
+// the next one. A takeover hit starts the lookup before that group. When the probe hits the
+// loop line, the lookup runs on, and L must be finished and counted as a drop, after which the
+// fill unit stops. When it hits the entry line, whose exit is L, the lookup misses L again,
+// which the armed unit ignores, so it goes on at L's exit and writes line M.
+localparam bit [47:0] BASE_ARMED_STOP = 48'h6e47_d3a0_6600;
+localparam bit [47:0] ARMED_STOP_ENTRY = 48'h6e47_d3a0_6800;
+
+task automatic prog_armed_stop();
+  place_at(BASE_ARMED_STOP + 48'hf0);
+  for (int k = 0; k < 5; k++)
+    cond(1, NOWHERE + 48'h720 + 48'(4 * k), B_NT);
+  plain(1);
+  plain(1);
+  ret(1, BASE_ARMED_STOP + 48'h110);
+  plain(1);
+  plain(1);
+  ret(1, BASE_ARMED_STOP + 48'h11c);
+  plain(1);
+  plain(1);
+  place_at(ARMED_STOP_ENTRY);
+  plain(3);
+  ret(1, BASE_ARMED_STOP + 48'h100);
+endtask
+
+task automatic armed_stop_trial(bit miss_again, int delay);
+  bit [47:0] line;
+  bit [47:0] after;
+  bit [47:0] entry;
+  int fills_before;
+  int drops_before;
+  int fills;
+  int drops;
+  int t;
+  int stop;
+  string what;
+  string outcome;
+  max_cycles = max_cycles + 900;
+  line = BASE_ARMED_STOP + 48'h100;
+  after = BASE_ARMED_STOP + 48'h110;
+  entry = miss_again ? ARMED_STOP_ENTRY : ARMED_END_LOOP;
+  stop = 96 + 2 * delay + 12 * int'(miss_again);
+  what = $sformatf("armed line %h ended while stopped, takeover at %h %0d cycles later", line, entry, delay);
+  outcome = "and the fill unit then stops";
+  if (miss_again) begin
+    what = {what, " and a miss of the line after it"};
+    outcome = "and the miss of its own PC changes nothing, so line M at its exit is written";
+  end
+  note($sformatf("takeover: %s", what));
+  invalidate_all("before an armed line that ends while the block is stopped");
+
+  // Write the line that the takeover hits
+  // The entry line ends in lane 3, and the return in the rest of its group drops the rest, so
+  // L is not built.
+  enter_miss(entry);
+  if (miss_again) begin
+    retire_start(entry, 8, 0, 0);
+    retire_stop_at(after, 1);
+    wait_retire_done(20);
+  end else begin
+    retire_loop_passes(entry, 0);
+  end
+  wait_cycles(write_bound + 4);
+  expect_line(entry, miss_again ? 4 : 8, miss_again ? line : entry, stop, "it is finished with no other line waiting");
+
+  // Arm for L and end it with its group while stopped
+  read_line_counters(fills_before, drops_before);
+  enter_miss(line);
+  retire_start(BASE_ARMED_STOP + 48'hf0, 8, 0, 0);
+  retire_stop_at(after, 1);
+  wait_retire_done(20);
+
+  // Take over, and with the entry line wait for the miss of L
+  wait_cycles(delay);
+  t = lookup_edge_from(cycle + 5);
+  fetch_at(t - 1, entry);
+  wait_edge(t + 8);
+  if (last_takeover_edge != t)
+    fail($sformatf("bench: the probe of %h at edge %0d did not take over (%s)", entry, t, what));
+  if (miss_again && (last_miss_pc != line || last_miss_edge <= t))
+    fail($sformatf("bench: the lookup of %h did not miss after the takeover (%s)", line, what));
+
+  // Retire the finishing group, then stop the loop
+  retire_start(after, 8, 0, 0);
+  retire_stop_at(BASE_ARMED_STOP + 48'h120, 1);
+  wait_retire_done(20);
+  wait_cycles(write_bound + CANCEL_EDGES + 4);
+  if (!miss_again) begin
+    enter_miss(NOWHERE + 48'h7c0 + 48'(4 * delay));
+    wait_cycles(write_bound);
+  end
+  read_line_counters(fills, drops);
+  fills = fills - fills_before;
+  drops = drops - drops_before;
+  if (fills != int'(miss_again) || drops != 1)
+    fail($sformatf("fills rose by %0d and drops by %0d, expected %0d and 1: %s, stays armed until its finishing group, where it is dropped as the fifth branch of its group, %s (Fill, Line write)",
+                   fills, drops, int'(miss_again), what, outcome));
+  if (miss_again)
+    expect_line(after, 3, BASE_ARMED_STOP + 48'h11c, stop + 1, "the armed fill unit ignores the miss of its own start PC and goes on at the exit of the dropped line");
+  else
+    expect_no_line(after, stop + 1, "the fill unit stops once the armed line is finished while the lookup runs");
+  check_counters();
+endtask
+
+task automatic armed_stop_cases();
+  for (int delay = 0; delay <= 5; delay += 5) begin
+    armed_stop_trial(0, delay);
+    armed_stop_trial(1, delay);
+  end
+endtask
diff --git a/tb/lb_tb_program.svh b/tb/lb_tb_program.svh
index f257ba4..d7ea97e 100644
--- a/tb/lb_tb_program.svh
+++ b/tb/lb_tb_program.svh
@@ -73,6 +73,15 @@ task automatic serial(int uops, int position);
   emit(uops, K_SER, '0, B_NT, 1, position);
 endtask
 
+// Place the branch or return of an instruction at a given micro-op
+task automatic cond_at(int uops, int position, bit [47:0] target, int behaviour);
+  emit(uops, K_COND, target, behaviour, 1, position);
+endtask
+
+task automatic ret_at(int uops, int position, bit [47:0] target);
+  emit(uops, K_RET, target, B_NT, 1, position);
+endtask
+
 // Give every micro-op of the program its own value
 function automatic bit [63:0] uop_value(bit [47:0] pc, int j);
   bit [63:0] value;
@@ -99,16 +108,13 @@ function automatic int slots_of(int i);
 endfunction
 
 // Return the kind code of micro-op j, using codes 6 and 7 for some plain ones
+// A branch, return, indirect branch or serializing micro-op sits at the instruction's special position.
 function automatic bit [2:0] uop_kind(int i, int j);
   bit [63:0] value;
   if (code_kind[i] == K_JUMP)
     return 3'd2;
-  if (code_kind[i] == K_SER) begin
-    if (j == code_special[i])
-      return 3'd5;
-  end else if (code_kind[i] != K_PLAIN && j == code_uops[i] - 1) begin
+  if (code_kind[i] != K_PLAIN && j == code_special[i])
     return 3'(code_kind[i]);
-  end
   value = uop_value(code_pc[i], j);
   case (value[1:0])
     2'd1: return 3'd6;
@@ -229,7 +235,7 @@ function automatic void walk_line(bit [47:0] start, bit [2:0] dirs, bit oracle);
     if (code_kind[i] == K_COND) begin
       k = line_branches;
       dir = oracle ? oracle_dir(i) : dirs[k];
-      branch_slot[k] = line_len + n - 1;
+      branch_slot[k] = line_len + code_special[i];
       branch_static[k] = static_dir(i);
       branch_dir[k] = dir;
       branch_next[k] = next_pc_of(i, dir);
diff --git a/tb/lb_tb_state.svh b/tb/lb_tb_state.svh
index a496cab..a54c0e2 100644
--- a/tb/lb_tb_state.svh
+++ b/tb/lb_tb_state.svh
@@ -103,6 +103,7 @@ int retire_count [MAX_CODE];
 int retired_uops;
 int retire_last_cycle;
 int retire_pause;
+int retire_plan [$];
 bit restart_pending;
 int restart_index;
 int restart_rate;
diff --git a/tb/lb_tb_tests.svh b/tb/lb_tb_tests.svh
index 378cd16..84353df 100644
--- a/tb/lb_tb_tests.svh
+++ b/tb/lb_tb_tests.svh
@@ -940,19 +940,41 @@ task automatic purge_waiting();
   enter_miss(NOWHERE + 48'h200);
 endtask
 
-// Start a step just after a reg_clk edge, on a chosen side of the lookup parity
-// The command then reaches the core domain at a fixed cycle from the start, so a sweep of the
+// Align a step with the register crossing, on a chosen side of the lookup parity
+// A step raises its request two cycles after the start, at the next reg_clk falling edge, and the
+// rising edge half a reg_clk period later samples it. The first core_clk edge after that sample,
+// where the request enters the synchronizers, must come ALIGN_CROSSING edges after the start.
+// Both reg_clk edges must lie a tenth of a cycle or more from the core_clk edges around them, to
+// avoid a race between two edges at one instant. The command then reaches the core domain at the
+// same cycle from the start in every step, whatever the ratio of the two clocks, so a sweep of the
 // retire offset lines the line write up with the acceptance in one of the two parities.
+localparam int ALIGN_CROSSING = 7;
+
+realtime reg_fall_time;
+
+always @(negedge reg_clk)
+  reg_fall_time = $realtime;
+
 task automatic align_to_registers(bit on_lookup_edge);
-  realtime edge_time;
-  for (int tries = 0; tries < 200; tries++) begin
-    @(negedge reg_clk);
-    edge_time = $realtime;
+  realtime raise_time;
+  real margin;
+  real edges;
+  for (int tries = 0; tries < 1000; tries++) begin
     @(tick);
-    if ($realtime - edge_time < 0.3 * core_period && ((cycle % 2 == lookup_parity) == on_lookup_edge))
+    if ((cycle % 2 == lookup_parity) != on_lookup_edge)
+      continue;
+
+    // Count the core_clk edges from the start to the first one after the sampling edge
+    raise_time = reg_fall_time;
+    while (raise_time <= $realtime + 2.0 * core_period)
+      raise_time = raise_time + reg_period;
+    margin = (raise_time - $realtime) / core_period - 2.0;
+    edges = (raise_time + 0.5 * reg_period - $realtime - 0.5 * core_period) / core_period;
+    if ($floor(edges) + 2 == ALIGN_CROSSING && edges - $floor(edges) > 0.1 && edges - $floor(edges) < 0.9
+        && margin - $floor(margin) > 0.1 && margin - $floor(margin) < 0.9)
       return;
   end
-  fail("bench: found no reg_clk edge just before a core_clk edge of the wanted parity");
+  fail($sformatf("bench: found no start of the wanted parity whose register request crosses %0d edges later", ALIGN_CROSSING));
 endtask
 
 // Fill a one-line loop while stopped
@@ -1239,6 +1261,8 @@ task automatic test_takeover();
   for (int k = 0; k < 3; k++)
     prog_armed(BASE_ARMED + 48'(k * 'h1040));
   prog_armed_end();
+  prog_armed_miss();
+  prog_armed_stop();
   start_up();
   for (int i = 0; i < 5; i++)
     starts[i] = at(BASE_TAKEOVER, 3 + 2 * i);
@@ -1319,6 +1343,12 @@ task automatic test_takeover();
 
   // Case: armed line dropped at its group end while the lookup runs
   armed_end_cases();
+
+  // Case: armed line that ends with its group while its PC misses
+  armed_miss_case();
+
+  // Case: armed line that ends with its group while stopped, then a takeover
+  armed_stop_cases();
 endtask
 
 // Reset from random contents and reset each domain alone
@@ -1533,6 +1563,7 @@ task automatic test_mismatch();
   prog_count_set(25);
   prog_purge();
   prog_sweep();
+  prog_five();
   start_up();
   one = at(BASE_MISMATCH, 0);
   first = at(BASE_MISMATCH, 4);
@@ -1736,6 +1767,7 @@ task automatic test_fill_rate();
   prog_pair(BASE_PAIR_SLOW, 2);
   prog_pair(BASE_PAIR_LATE, 3);
   prog_lane_six();
+  prog_split_over();
   start_up();
 
   note("fill rate: three passes of a seven-line loop at eight micro-ops a cycle");
@@ -1794,6 +1826,9 @@ task automatic test_fill_rate();
 
   // Case: a carried line's branch in lane 6
   lane_six_case();
+
+  // Case: a carried line that overflows in its turn while two lines wait
+  split_over_cases();
 endtask
 
 // Check predictor updates for every branch count and mismatch
@@ -1931,6 +1966,12 @@ task automatic test_long_instr();
   max_cycles = 4000;
   prog_long();
   prog_rest();
+  prog_over_rest();
+  prog_past_rest();
+  prog_open_return();
+  prog_open_branch();
+  for (int f = 1; f <= 5; f++)
+    prog_rest_lane(f);
   start_up();
   for (int i = 0; i < 13; i++)
     x[i] = at(BASE_LONG, i);
@@ -1996,6 +2037,9 @@ task automatic test_long_instr();
   forbid_miss = 0;
   enter_miss(NOWHERE);
   check_counters();
+
+  // Case: line ends of unfinished instructions in the rest of a finishing group
+  group_rest_cases();
 endtask
 
 // Check the registers and enables
@@ -2006,6 +2050,7 @@ task automatic test_registers();
   int t;
   max_cycles = 9000;
   prog_loop();
+  prog_restart();
   start_up();
 
   // Read the reset values
@@ -2180,6 +2225,9 @@ task automatic test_registers();
   forbid_miss = 0;
   enter_miss(NOWHERE);
   clear_counters();
+
+  // Case: restart after invalidate-all while the fill unit waits for the exit of a line
+  restart_case();
 endtask
 
 // Redirect at every stage of a lookup
diff --git a/tb/lowick_lb_tb.sv b/tb/lowick_lb_tb.sv
index a9257fd..984b4ad 100644
--- a/tb/lowick_lb_tb.sv
+++ b/tb/lowick_lb_tb.sv
@@ -158,6 +158,7 @@ module lowick_lb_tb;
   `include "lb_tb_directed.svh"
   `include "lb_tb_fill_rules.svh"
   `include "lb_tb_drops.svh"
+  `include "lb_tb_line_ends.svh"
 
   // Count core_clk edges
   always @(posedge core_clk)
@@ -191,7 +192,7 @@ module lowick_lb_tb;
       seed = 1;
     trace = $test$plusargs("trace");
     if (!$value$plusargs("period_ns=%f", core_period))
-      core_period = 1.176;
+      core_period = 1.0;
     reg_period = 5.0;
     random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
     void'(next_random());
