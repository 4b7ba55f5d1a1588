diff -ruN a/tb/lb_tb_drops.svh b/tb/lb_tb_drops.svh
--- a/tb/lb_tb_drops.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/lb_tb_drops.svh	2026-12-20 16:24:12.242239447 +0000
@@ -0,0 +1,521 @@
+// Dropped-line counter
+
+localparam bit [47:0] BASE_PAIR = 48'h6e47_d3a0_5900;
+localparam bit [47:0] BASE_PAIR_SLOW = 48'h6e47_d3a0_5a00;
+localparam bit [47:0] BASE_PAIR_LATE = 48'h6e47_d3a0_5b00;
+localparam int CLEAR_SWEEP = 14;
+
+// Read the fills and drops counters
+task automatic read_line_counters(output int fills, output int drops);
+  bit [31:0] value;
+  reg_read(A_FILLS, value);
+  fills = int'(value);
+  reg_read(A_DROPS, value);
+  drops = int'(value);
+endtask
+
+function automatic int rules_fifth_count();
+  int count;
+  count = 0;
+  foreach (rule_line_fifth[n])
+    if (rule_line_fifth[n])
+      count = count + 1;
+  return count;
+endfunction
+
+// Compare fills and drops since a reading with the lines finished
+// Every line that holds the fifth branch of a group is dropped, so it is counted in drops.
+task automatic expect_line_total(int fills_before, int drops_before, int finished, int fifth, string what);
+  int fills;
+  int drops;
+  read_line_counters(fills, drops);
+  fills = fills - fills_before;
+  drops = drops - drops_before;
+  if (fills + drops != finished)
+    fail($sformatf("fills rose by %0d and drops by %0d over %s, but %0d lines were finished (Line write, Register port)",
+                   fills, drops, what, finished));
+  else if (drops < fifth)
+    fail($sformatf("drops rose by %0d over %s, fewer than the %0d lines that hold the fifth branch of a group (Line write, Register port)",
+                   drops, what, fifth));
+  else
+    note($sformatf("%s: %0d lines finished, %0d written, %0d dropped (%0d with a fifth branch)", what, finished, fills, drops, fifth));
+endtask
+
+// Look up every line that a line write case finished and match the unwritten ones with drops
+// A start PC finished twice, or a set that holds more than four of the lines, leaves residency
+// unrelated to the writes, so such a case is judged by the sum alone.
+task automatic judge_case_drops(string what);
+  bit seen [bit [47:0]];
+  bit unwritten_edges [int];
+  int per_set [32];
+  bit exact;
+  bit found;
+  int set;
+  int stop;
+  exact = 1;
+  case_same_edge = 0;
+  for (int s = 0; s < 32; s++)
+    per_set[s] = 0;
+  foreach (rule_line_pc[n]) begin
+    if (seen.exists(rule_line_pc[n])) begin
+      exact = 0;
+    end else begin
+      seen[rule_line_pc[n]] = 1;
+      set = int'(rule_line_pc[n][4:0] ^ rule_line_pc[n][9:5]);
+      per_set[set] = per_set[set] + 1;
+      if (per_set[set] > 4)
+        exact = 0;
+    end
+  end
+
+  // Check the sum and the bounds that the rules set
+  if (case_written + case_dropped != case_finished)
+    fail($sformatf("%s: fills %0d and drops %0d add up to %0d, but %0d lines were finished (Line write, Register port)",
+                   what, case_written, case_dropped, case_written + case_dropped, case_finished));
+  if (case_dropped < case_fifth_lines || case_dropped > case_fifth_lines + case_may_drop)
+    fail($sformatf("%s: drops reads %0d, expected %0d lines with a fifth branch and at most %0d more that the rules let the fill unit drop (Line write, Register port)",
+                   what, case_dropped, case_fifth_lines, case_may_drop));
+
+  // Count the finished lines that are not resident
+  case_unwritten = -1;
+  if (!exact) begin
+    note($sformatf("%s: %0d lines finished, drops %0d, residency not compared (a start PC finished twice or a set overfull)", what, case_finished, case_dropped));
+    return;
+  end
+  case_unwritten = 0;
+  stop = 40;
+  foreach (rule_line_pc[n]) begin
+    look_up_line(rule_line_pc[n], stop, found);
+    stop = stop + 1;
+    if (!found) begin
+      case_unwritten = case_unwritten + 1;
+      if (unwritten_edges.exists(rule_line_finish[n]))
+        case_same_edge = case_same_edge + 1;
+      unwritten_edges[rule_line_finish[n]] = 1;
+      note($sformatf("%s: line %h, finished at edge %0d, is not resident", what, rule_line_pc[n], rule_line_finish[n]));
+    end
+  end
+  if (case_unwritten != case_dropped)
+    fail($sformatf("%s: %0d of the %0d finished lines are not resident, but drops reads %0d (Line write, Register port)",
+                   what, case_unwritten, case_finished, case_dropped));
+  else
+    note($sformatf("%s: %0d lines finished, %0d written, %0d dropped, and exactly the dropped ones are not resident",
+                   what, case_finished, case_written, case_dropped));
+endtask
+
+// Build eight-slot lines, a three-slot line and a line that starts in the group finishing two lines
+// At eight micro-ops a cycle the group after the eight-slot lines finishes the last of them and
+// the three-slot line, and holds the first five micro-ops of the next line.
+task automatic prog_pair(bit [47:0] base, int leads);
+  place_at(base);
+  for (int k = 0; k < leads; k++) begin
+    plain(7);
+    serial(1, 0);
+  end
+  plain(2);
+  serial(1, 0);
+  plain(5);
+  plain(3);
+  serial(1, 0);
+  plain(4);
+  plain(3);
+  serial(1, 0);
+  plain(4);
+  plain(4);
+endtask
+
+// Retire the fifth-branch program from its second line, which is always dropped
+task automatic drop_fifth_line();
+  enter_miss(at(BASE_FIVE, 3));
+  retire_start(at(BASE_FIVE, 0), 8, 0, 0);
+  retire_stop_at(at(BASE_FIVE, 9), 1);
+  wait_retire_done(50);
+  wait_cycles(6);
+endtask
+
+// Retire the finishing group of a fifth-branch line at an offset from an aligned register access
+// The access is a clear of drops or a read of it. The fill unit waits for the line's first
+// micro-op, so line B is the only line finished, and it is dropped under rule (b).
+task automatic five_trial(bit clear, int offset, output int value, output int count_at);
+  bit [31:0] data;
+  int start;
+  enter_miss(at(BASE_FIVE, 3));
+  reg_write_word(A_DROPS, 32'h0);
+  rules_start(at(BASE_FIVE, 3));
+  retire_start(at(BASE_FIVE, 0), 8, 0, 0);
+  retire_stop_at(at(BASE_FIVE, 6), 1);
+  wait_retire_done(50);
+  align_to_registers(1);
+  start = cycle;
+  fork
+    begin
+      wait_cycles(offset);
+      retire_start(at(BASE_FIVE, 6), 8, 0, 0);
+      retire_stop_at(at(BASE_FIVE, 9), 1);
+      wait_retire_done(50);
+    end
+    begin
+      wait_cycles(2);
+      if (clear)
+        reg_write_word(A_DROPS, 32'h5a5a_0000 | 32'(offset));
+      else
+        reg_read(A_DROPS, data);
+    end
+  join
+  wait_cycles(6);
+  rules_stop();
+  count_at = -1;
+  if (rule_line_pc.size() != 1 || !rule_line_fifth[0])
+    fail($sformatf("bench: the fifth-branch trial finished %0d lines, expected one with a fifth branch", rule_line_pc.size()));
+  else
+    count_at = rule_line_finish[0] + 2 - start;
+  if (clear) begin
+    reg_read(A_DROPS, data);
+    value = int'(data);
+  end else begin
+    value = int'(data);
+    reg_expect(A_DROPS, 32'h1, "drops after a fifth-branch line");
+  end
+endtask
+
+// Sweep a clear of drops over the edge at which a drop is counted
+// The drop is counted at the second edge after the edge that samples its finishing group. A
+// read and a clear started at the same point are taken as accepted at the same edge. A read
+// accepted at the counting edge returns the count before it, so the first offset at which the
+// read misses the drop puts the counting edge on the acceptance edge. At that offset the clear
+// must win and leave 0, and at every later offset the drop follows the clear and leaves 1.
+task automatic clear_against_drop();
+  int read_value [CLEAR_SWEEP];
+  int read_at [CLEAR_SWEEP];
+  int clear_value [CLEAR_SWEEP];
+  int clear_at [CLEAR_SWEEP];
+  int accept;
+  int expected;
+  int wrong;
+  bit same_edge;
+  max_cycles = max_cycles + 300 * 2 * CLEAR_SWEEP;
+  note("drops: a read and a clear of drops swept over the edge that counts a drop");
+  for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
+    five_trial(0, offset, read_value[offset], read_at[offset]);
+    five_trial(1, offset, clear_value[offset], clear_at[offset]);
+    note($sformatf("offset %0d: drop counted at edge +%0d, read returned %0d; with a clear, counted at edge +%0d, drops then read %0d",
+                   offset, read_at[offset], read_value[offset], clear_at[offset], clear_value[offset]));
+  end
+
+  // Find the acceptance edge from the reads
+  accept = -1;
+  for (int offset = 0; offset < CLEAR_SWEEP && accept < 0; offset++)
+    if (read_value[offset] == 0)
+      accept = read_at[offset];
+  if (accept < 0 || read_value[0] != 1) begin
+    fail("bench: the read sweep does not cross the edge that counts the drop");
+    return;
+  end
+  for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
+    expected = (read_at[offset] < accept) ? 1 : 0;
+    if (read_value[offset] != expected)
+      fail($sformatf("read of drops accepted at edge +%0d returned %0d for a drop counted at edge +%0d, expected %0d (Line write)",
+                     accept, read_value[offset], read_at[offset], expected));
+  end
+
+  // Judge every clear against the acceptance edge
+  same_edge = 0;
+  wrong = 0;
+  for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
+    if (clear_at[offset] != read_at[offset]) begin
+      fail("bench: the clear and read trials counted the drop at different edges");
+      continue;
+    end
+    if (clear_at[offset] == accept)
+      same_edge = 1;
+    expected = (clear_at[offset] > accept) ? 1 : 0;
+    if (clear_value[offset] != expected) begin
+      wrong = wrong + 1;
+      fail($sformatf("clear of drops accepted at edge +%0d, drop counted at edge +%0d: drops reads %0d, expected %0d%s (Line write)",
+                     accept, clear_at[offset], clear_value[offset], expected,
+                     (clear_at[offset] == accept) ? ", since a clear at the same edge as a count wins" : ""));
+    end
+  end
+  if (!same_edge)
+    fail("bench: no clear trial met the counting edge");
+  else if (wrong == 0)
+    note($sformatf("drops: clear and read accepted at edge +%0d, clear wins over a drop counted at that edge", accept));
+endtask
+
+// Run the dropped-line cases
+task automatic drop_cases();
+  bit [47:0] none [$];
+  note("drops: a line dropped under each Line write rule");
+
+  // Rule (a), eight-slot lines back to back at eight micro-ops a cycle
+  line_write_case("drops under rule (a), four eight-slot lines back to back",
+                  at(BASE_RULES, 0), at(BASE_RULES, 0), 8, '0, at(BASE_RULES, 13), 1, none, none);
+  if (case_unwritten < 1)
+    fail($sformatf("bench: the rule (a) case left %0d lines unwritten, expected at least one", case_unwritten));
+
+  // Rule (b), retired without a pause after the first line
+  line_write_case("drops under rule (b), the fifth branch of a group",
+                  at(BASE_FIVE, 0), at(BASE_FIVE, 0), 8, '0, at(BASE_FIVE, 9), 1, none, none);
+  if (case_fifth_lines != 1)
+    fail($sformatf("bench: the rule (b) case finished %0d lines with a fifth branch, not 1", case_fifth_lines));
+  if (case_dropped != 1)
+    fail($sformatf("drops reads %0d after a line with the fifth branch of a group and one line with nothing waiting, expected exactly 1 (Line write, Register port)", case_dropped));
+
+  // Rule (c), line D starts in the group that finishes lines B and C
+  line_write_case("drops under rule (c), line D starts in the group that finishes two lines",
+                  at(BASE_PAIR, 0), at(BASE_PAIR, 0), 8, '0, at(BASE_PAIR, 13), 1, none, none);
+  if (case_finished != 5)
+    fail($sformatf("bench: the rule (c) case finished %0d lines, expected 5", case_finished));
+  case_pause = SPAN_PAUSE;
+  line_write_case("drops under rule (c) with a pause after each finished line",
+                  at(BASE_PAIR_SLOW, 0), at(BASE_PAIR_SLOW, 0), 8, '0, at(BASE_PAIR_SLOW, 13), 1, none, none);
+  case_pause = 0;
+
+  // Two lines dropped in one cycle, behind three eight-slot lines
+  line_write_case("two lines finished by one group while both buffers wait",
+                  at(BASE_PAIR_LATE, 0), at(BASE_PAIR_LATE, 0), 8, '0, at(BASE_PAIR_LATE, 15), 1, none, none);
+  if (case_same_edge < 1)
+    fail("bench: no two unwritten lines were finished by the same group, so a count of two drops in one cycle went unchecked");
+
+  // Clear against a drop
+  clear_against_drop();
+  enter_miss(NOWHERE + 48'h5e0);
+  check_counters();
+endtask
+
+// Keep drops across a register reset and clear it with a core reset
+task automatic drops_across_resets();
+  bit [31:0] value;
+  bit ok;
+  realtime asserted_at;
+  max_cycles = max_cycles + 3000;
+  note("reset: drops counter across a register reset and a core reset");
+  enter_miss(NOWHERE + 48'h3c0);
+  reg_write_word(A_DROPS, 32'h0);
+  drop_fifth_line();
+  drop_fifth_line();
+  reg_expect(A_DROPS, 32'h2, "drops after two lines with a fifth branch");
+
+  // Drop a line while the register domain alone is in reset
+  @(negedge reg_clk);
+  #(reg_period * 0.37);
+  reg_rst_n = 1'b0;
+  asserted_at = $realtime;
+  drop_fifth_line();
+  while ($realtime < asserted_at + 4.5 * reg_period)
+    @(tick);
+  reg_rst_n = 1'b1;
+
+  // Read drops with a request raised in the first cycle after the register reset
+  reg_access(1'b0, A_DROPS, '0, value, ok);
+  if (!ok || value !== 32'h3)
+    fail($sformatf("drops read right after a register reset returned %h (ok %0d), expected 3, counting through the reset (Resets and the register port)", value, ok));
+  else
+    note("drops kept its count through a register reset and counted a line dropped during it");
+
+  // Core reset with a read raised at once, served when the walk ends
+  core_reset(5);
+  reg_access(1'b0, A_DROPS, '0, value, ok);
+  if (!ok || value !== 32'h0)
+    fail($sformatf("drops read raised right after a core reset returned %h (ok %0d), expected 0 (Reset and start-up, Resets and the register port)", value, ok));
+  else if (port_ack_time < core_release_time + 32.0 * core_period)
+    fail("drops read acknowledged before the reset walk could have ended (Reset and start-up)");
+  else
+    note("drops reads 0 after a core reset");
+
+  // Count again after the core reset
+  wait_edge(ready_edge);
+  enter_miss(NOWHERE + 48'h3c4);
+  drop_fifth_line();
+  reg_expect(A_DROPS, 32'h1, "drops after a core reset and one line with a fifth branch");
+  check_counters();
+endtask
+
+// Armed lines that end with their retire group while the lookup runs
+localparam bit [47:0] BASE_ARMED_END = 48'h6e47_d3a0_5c00;
+localparam bit [47:0] BASE_ARMED_LONG = 48'h6e47_d3a0_5c80;
+localparam bit [47:0] ARMED_END_LOOP = 48'h6e47_d3a0_5d00;
+localparam bit [47:0] ARMED_END_JUMP = 48'h6e47_d3a0_5d40;
+localparam int ARMED_END_SWEEP = 3;
+
+// Build nine eight-slot lines, nine 16-slot lines and two eight-slot loops
+// The first loop returns to its own start. The second ends with a serializing micro-op and a
+// direct jump back to its start, so the jump retires alone after the line.
+task automatic prog_armed_end();
+  place_at(BASE_ARMED_END);
+  for (int k = 0; k < 9; k++) begin
+    plain(4);
+    plain(3);
+    serial(1, 0);
+  end
+  place_at(BASE_ARMED_LONG);
+  for (int k = 0; k < 9; k++) begin
+    plain(8);
+    plain(7);
+    serial(1, 0);
+  end
+  place_at(ARMED_END_LOOP);
+  plain(4);
+  plain(3);
+  ret(1, ARMED_END_LOOP);
+  place_at(ARMED_END_JUMP);
+  plain(4);
+  plain(3);
+  serial(1, 0);
+  jump(ARMED_END_JUMP);
+endtask
+
+// Retire one pass of a loop line, then its finishing group
+// With jumps the direct jump retires alone between the two, and two idle cycles follow it.
+task automatic retire_loop_passes(bit [47:0] line, bit jumps);
+  if (jumps) begin
+    retire_start(line, 8, 0, 0);
+    retire_stop_at(line, 1);
+    wait_retire_done(20);
+    wait_cycles(2);
+    retire_start(line, 8, 0, 0);
+    retire_stop_at(line, 1);
+  end else begin
+    retire_start(line, 8, 0, 0);
+    retire_stop_at(line, 2);
+  end
+  wait_retire_done(20);
+endtask
+
+// Drop an armed line that ends with its group while the lookup runs
+// Eight-slot or 16-slot lines finish at eight micro-ops a cycle while the block is stopped,
+// and probes of missing addresses slow the writes, so two of them can still wait when a
+// redirect into the resident loop line arms the fill unit and starts the lookup. The loop
+// line then retires in one group, which it fills to the last lane, and may be dropped under
+// rule (a). A drop must be counted at its finishing group. The last line before the redirect
+// ends without a finishing group and is lost, so it is not counted.
+task automatic armed_end_trial(bit [47:0] base, bit [47:0] line, bit jumps, int lines, int offset);
+  int fills_before;
+  int drops_before;
+  int fills;
+  int drops;
+  int finished;
+  bit found;
+  max_cycles = max_cycles + 400;
+  invalidate_all("before an armed line that ends with its group");
+
+  // Write the loop line and see it hit
+  enter_miss(line);
+  retire_loop_passes(line, jumps);
+  wait_cycles(write_bound + 4);
+  look_up_line(line, 60, found);
+  if (!found) begin
+    fail($sformatf("bench: loop line %h was not written before the armed trial", line));
+    return;
+  end
+
+  // Finish the lines from the base while stopped, with missing probes on the tag port
+  read_line_counters(fills_before, drops_before);
+  enter_miss(base);
+  rules_start(base);
+  noise_pcs.delete();
+  for (int i = 0; i < 4; i++)
+    noise_pcs.push_back(NOWHERE + 48'h700 + 48'(4 * i));
+  fetch_flood = 1;
+  retire_start(base, 8, 0, 0);
+  retire_stop_at(at(base, 3 * lines), 1);
+  wait_retire_done(50);
+
+  // Arm the fill unit for the loop line and retire it while the lookup runs
+  redirect(line);
+  fetch_flood = 0;
+  @(tick);
+  rules_stop();
+  finished = rule_line_pc.size() + 1;
+  wait_cycles(offset);
+  retire_loop_passes(line, jumps);
+  wait_cycles(write_bound + CANCEL_EDGES + 4);
+  enter_miss(NOWHERE + 48'h6c0 + 48'(4 * offset));
+  wait_cycles(write_bound);
+
+  // Compare fills and drops with the finished lines
+  read_line_counters(fills, drops);
+  fills = fills - fills_before;
+  drops = drops - drops_before;
+  if (fills + drops != finished)
+    fail($sformatf("armed line %h ended with its group %0d edges after the redirect that followed %0d lines from %h%s: fills rose by %0d and drops by %0d, but %0d lines were finished (Fill, Line write)",
+                   line, offset + 1, lines, base, jumps ? ", direct jumps retired alone after it" : "", fills, drops, finished));
+  else
+    note($sformatf("armed line %h, %0d edges after the redirect that followed %0d lines from %h%s: %0d lines finished, %0d written, %0d dropped",
+                   line, offset + 1, lines, base, jumps ? ", jumps after it" : "", finished, fills, drops));
+  check_counters();
+endtask
+
+// Sweep the armed line over the lines before the redirect and the first edges of the lookup
+task automatic armed_end_cases();
+  note("takeover: an armed line that ends with its group while the lookup runs and other lines wait");
+  for (int variant = 0; variant < 4; variant++)
+    for (int lines = 4; lines < 9; lines++)
+      for (int offset = 0; offset < ARMED_END_SWEEP; offset++)
+        armed_end_trial(variant[1] ? BASE_ARMED_LONG : BASE_ARMED_END, variant[0] ? ARMED_END_JUMP : ARMED_END_LOOP,
+                        variant[0], lines, offset);
+endtask
+
+// Carry a line whose first branch retires in lane 6
+// Line A takes 12 slots and the six-micro-op instruction after it does not fit. At eight
+// micro-ops a cycle that instruction starts in lanes 4 to 7 of the second group, so the third
+// group holds its last two micro-ops and the first branch of the carried line B in lane 6.
+localparam bit [47:0] BASE_LANE_SIX = 48'h6e47_d3a0_5e00;
+localparam bit [47:0] LANE_SIX_TARGET = NOWHERE + 48'h640;
+
+task automatic prog_lane_six();
+  place_at(BASE_LANE_SIX);
+  plain(4);
+  plain(4);
+  plain(4);
+  plain(6);
+  for (int k = 0; k < 4; k++)
+    plain(1);
+  cond(1, LANE_SIX_TARGET, B_NT);
+  plain(1);
+  serial(1, 0);
+  plain(4);
+  plain(3);
+  serial(1, 0);
+  plain(4);
+  plain(4);
+endtask
+
+// Check the branch of the carried line by its outcome and its exit
+// With the predictor's directions the whole line must be delivered. With branch 0 predicted
+// taken the line must mismatch at it, so that exactly slots 0 to 10 are delivered and
+// dec_next_pc is the branch's recorded exit.
+task automatic lane_six_case();
+  bit [47:0] line;
+  bit [47:0] none [$];
+  bit found;
+  int prior;
+  line = at(BASE_LANE_SIX, 3);
+  line_write_case("a carried line whose first branch retires in lane 6",
+                  at(BASE_LANE_SIX, 0), at(BASE_LANE_SIX, 0), 8, '0, at(BASE_LANE_SIX, 15), 1, none, none);
+  if (rule_line_pc.size() < 2 || rule_line_pc[1] != line)
+    fail($sformatf("bench: the lane 6 case did not finish the carried line %h second", line));
+
+  // Whole line along the recorded directions
+  look_up_line(line, 34, found);
+  if (!found) begin
+    fail($sformatf("bench: carried line %h was not written, so its branch from lane 6 went unchecked", line));
+    return;
+  end
+
+  // Mismatch at the branch
+  predictor_table[line] = 3'b001;
+  prior = delivered_mismatch.exists(line) ? delivered_mismatch[line] : 0;
+  redirect(line);
+  wait_cycles(12);
+  predictor_table.delete(line);
+  if (!delivered_mismatch.exists(line) || delivered_mismatch[line] == prior)
+    fail($sformatf("line %h with its branch in slot 10 predicted taken was not delivered as a mismatch (Direction compare)", line));
+  else if (last_line_pc != line || last_line_len != 11 || last_line_next != LANE_SIX_TARGET)
+    fail($sformatf("line %h mismatching at branch 0: %0d slots and next %h, expected 11 slots and exit %h (Direction compare, Line end rules)",
+                   line, last_line_len, last_line_next, LANE_SIX_TARGET));
+  else
+    note($sformatf("line %h: branch from lane 6 kept with its outcome, slot and exit", line));
+  enter_miss(NOWHERE + 48'h6f0);
+  check_counters();
+endtask
diff -ruN a/tb/lb_tb_fill_rules.svh b/tb/lb_tb_fill_rules.svh
--- a/tb/lb_tb_fill_rules.svh	2026-12-20 15:39:10.700549485 +0000
+++ b/tb/lb_tb_fill_rules.svh	2026-12-20 15:39:10.707340308 +0000
@@ -286,11 +286,15 @@
       continue;
 
     // Begin, finish a closed or full line, or let an instruction join the open line
+    // A start PC at a direct jump begins no line, and the next line starts past the jumps.
     if (rule_state == RULE_WAIT || rule_state == RULE_SKIP) begin
       if (first && group_kind[l] != K_JUMP && (rule_state == RULE_SKIP || group_pc[l] == rule_wait_pc))
         rules_begin(group_pc[l], edge_number);
-      else
+      else begin
+        if (first && rule_state == RULE_WAIT && group_pc[l] == rule_wait_pc)
+          rule_state = RULE_SKIP;
         continue;
+      end
     end else if (first && group_kind[l] != K_JUMP && (rule_closed || rule_slots == SLOTS)) begin
       rules_finish(rule_fifth, edge_number);
       if ((!rule_closed || rule_closed_edge == edge_number) && rules_rest_end(l, 0, 0)) begin
@@ -503,10 +507,17 @@
 // scoreboard judges whatever is delivered for them.
 int case_pause;
 int case_fifth_lines;
+int case_finished;
+int case_written;
+int case_dropped;
+int case_may_drop;
+int case_unwritten;
+int case_same_edge;
 
 task automatic line_write_case(string what, bit [47:0] start, bit [47:0] from, int rate, bit [47:0] pause_pc,
                                bit [47:0] stop_pc, int visits, bit [47:0] kept [$], bit [47:0] looked [$]);
   bit [31:0] written;
+  bit [31:0] dropped;
   int stop;
   bit found;
   bit must [bit [47:0]];
@@ -542,6 +553,7 @@
   fill_model_stop();
   rules_stop();
   reg_read(A_FILLS, written);
+  reg_read(A_DROPS, dropped);
 
   // Sort the lines by the Line write rule
   case_fifth_lines = 0;
@@ -557,8 +569,12 @@
     end
   end
   required = must.size();
-  note($sformatf("line tracker: %0d lines finished (%0d with a fifth branch, %0d that may be dropped), %0d rests dropped, %0d written",
-                 rule_line_pc.size(), case_fifth_lines, excused, rule_rest_drops, written));
+  note($sformatf("line tracker: %0d lines finished (%0d with a fifth branch, %0d that may be dropped), %0d rests dropped, %0d written, %0d dropped",
+                 rule_line_pc.size(), case_fifth_lines, excused, rule_rest_drops, written, dropped));
+  case_finished = rule_line_pc.size();
+  case_written = int'(written);
+  case_dropped = int'(dropped);
+  case_may_drop = excused;
 
   // Look up every line that must be resident, and every line that must not be
   stop = 0;
@@ -586,6 +602,7 @@
     look_up_line(looked[k], stop, found);
     stop = stop + 1;
   end
+  judge_case_drops(what);
   check_counters();
 endtask
 
diff -ruN a/tb/lb_tb_state.svh b/tb/lb_tb_state.svh
--- a/tb/lb_tb_state.svh	2026-12-20 15:39:10.700742807 +0000
+++ b/tb/lb_tb_state.svh	2026-12-20 15:39:10.707760456 +0000
@@ -263,6 +263,7 @@
 localparam bit [3:0] A_MISSES = 4'd5;
 localparam bit [3:0] A_MISMATCHES = 4'd6;
 localparam bit [3:0] A_FILLS = 4'd7;
+localparam bit [3:0] A_DROPS = 4'd8;
 
 // Region bases, spread over the tag bits
 localparam bit [47:0] BASE_LOOP = 48'h3a6b_5c00_0100;
diff -ruN a/tb/lb_tb_tests.svh b/tb/lb_tb_tests.svh
--- a/tb/lb_tb_tests.svh	2026-12-20 15:39:10.700821926 +0000
+++ b/tb/lb_tb_tests.svh	2026-12-20 15:45:35.255473777 +0000
@@ -149,14 +149,21 @@
   check_counter(A_MISMATCHES, "mismatches");
 endtask
 
-// Compare the fill counter
+// Compare the fill counter, and the sum of fills and drops
 task automatic expect_fills(int expected, string what);
   bit [31:0] value;
+  bit [31:0] dropped;
   reg_read(A_FILLS, value);
   if (int'(value) != expected)
     fail($sformatf("fills counter reads %0d, expected %0d lines finished by %s (Fill, Line write)", value, expected, what));
   else
     note($sformatf("fills counter %0d as expected (%s)", value, what));
+  reg_read(A_DROPS, dropped);
+  if (int'(value + dropped) != expected)
+    fail($sformatf("fills %0d and drops %0d add up to %0d, expected the %0d lines finished by %s (Line write, Register port)",
+                   value, dropped, value + dropped, expected, what));
+  else
+    note($sformatf("drops counter %0d, fills and drops add up to the %0d lines finished (%s)", dropped, expected, what));
 endtask
 
 // Clear the counters with any data
@@ -165,6 +172,7 @@
   reg_write_word(A_MISSES, 32'h0);
   reg_write_word(A_MISMATCHES, 32'h1234_5678);
   reg_write_word(A_FILLS, 32'h0000_0001);
+  reg_write_word(A_DROPS, 32'h8000_0000);
   hits_min = 0;
   hits_max = 0;
   misses_min = 0;
@@ -1069,6 +1077,7 @@
   clear_counters();
   enter_miss(start);
   fill_model_start(start);
+  rules_start(start);
   noise_pcs.delete();
   for (int i = 0; i < 4; i++)
     noise_pcs.push_back(NOWHERE + 48'h500 + 48'(4 * i));
@@ -1079,10 +1088,12 @@
   wait_cycles(24);
   fetch_flood = 0;
   fill_model_stop();
+  rules_stop();
   reg_read(A_FILLS, value);
   note($sformatf("fill under probes: %0d lines finished, %0d written", model_lines, value));
   if (int'(value) > model_lines || value == 0)
     fail($sformatf("fills counter reads %0d after %0d lines finished under probes, expected 1 to %0d (Line write)", value, model_lines, model_lines));
+  expect_line_total(0, 0, rule_line_pc.size(), rules_fifth_count(), "a fill at eight micro-ops a cycle under probes");
 
   // Look up every finished line
   written = 0;
@@ -1127,6 +1138,8 @@
   int lat_max;
   bit [31:0] value;
   bit [31:0] fills;
+  bit [31:0] drops;
+  bit [31:0] dropped;
   max_cycles = 4000;
   prog_loop();
   start_up();
@@ -1155,6 +1168,8 @@
   // Note the fills once the lines finished before the takeover are written
   wait_cycles(30);
   reg_read(A_FILLS, fills);
+  reg_read(A_DROPS, drops);
+  note($sformatf("fill and takeover: fills %0d, drops %0d", fills, drops));
 
   // Measure over 64 lines
   measure_throughput(64, rate);
@@ -1173,7 +1188,12 @@
   reg_read(A_FILLS, value);
   if (value !== fills + 8)
     fail($sformatf("fills counter moved from %0d to %0d over 8 redirects into the running loop, expected one line for each (Fill)", fills, value));
+  reg_read(A_DROPS, dropped);
+  if (value + dropped !== fills + drops + 8)
+    fail($sformatf("fills and drops moved from %0d to %0d over 8 redirects into the running loop, expected the 8 lines finished (Line write, Register port)",
+                   fills + drops, value + dropped));
   fills = value;
+  drops = dropped;
 
   // Keep the loop running for power
   for (int i = 0; i < 6; i++) begin
@@ -1189,6 +1209,11 @@
   reg_read(A_FILLS, value);
   if (value !== fills)
     fail($sformatf("fills counter moved from %0d to %0d while the block ran and retired with no new start PC (Fill)", fills, value));
+  reg_read(A_DROPS, dropped);
+  if (dropped !== drops)
+    fail($sformatf("drops counter moved from %0d to %0d while the block ran and retired with no new start PC, where no line finishes (Line write, Register port)", drops, dropped));
+  else
+    note($sformatf("fills %0d and drops %0d unchanged while the loop ran", value, dropped));
 
   // Leave the loop
   forbid_miss = 0;
@@ -1213,6 +1238,7 @@
   prog_takeover();
   for (int k = 0; k < 3; k++)
     prog_armed(BASE_ARMED + 48'(k * 'h1040));
+  prog_armed_end();
   start_up();
   for (int i = 0; i < 5; i++)
     starts[i] = at(BASE_TAKEOVER, 3 + 2 * i);
@@ -1290,6 +1316,9 @@
   for (int k = 0; k < 3; k++)
     armed_fill(BASE_ARMED + 48'(k * 'h1040), 12 + 8 * k);
   check_counters();
+
+  // Case: armed line dropped at its group end while the lookup runs
+  armed_end_cases();
 endtask
 
 // Reset from random contents and reset each domain alone
@@ -1302,6 +1331,7 @@
   int misses;
   max_cycles = 9000;
   prog_loop();
+  prog_five();
   start_up();
 
   // Look up every set with all-ones and zero tags
@@ -1358,6 +1388,7 @@
   reg_expect(A_CONTROL, CONTROL_RESET, "control after a core reset");
   reg_expect(A_HITS, 32'h0, "hits after a core reset");
   reg_expect(A_FILLS, 32'h0, "fills after a core reset");
+  reg_expect(A_DROPS, 32'h0, "drops after a core reset");
   check_counters();
 
   // Read right after a core reset
@@ -1481,6 +1512,9 @@
 
   // Case: exact cycle of a held redirect's miss
   held_redirect_cycle();
+
+  // Case: drops counter across a register reset and a core reset
+  drops_across_resets();
 endtask
 
 // Invalidate mismatching lines by threshold and by invalidate-all
@@ -1698,6 +1732,10 @@
   prog_group();
   prog_purge();
   prog_rules();
+  prog_pair(BASE_PAIR, 2);
+  prog_pair(BASE_PAIR_SLOW, 2);
+  prog_pair(BASE_PAIR_LATE, 3);
+  prog_lane_six();
   start_up();
 
   note("fill rate: three passes of a seven-line loop at eight micro-ops a cycle");
@@ -1750,6 +1788,12 @@
 
   // Case: Line write
   line_write_cases();
+
+  // Case: dropped lines under each Line write rule, and a clear against a drop
+  drop_cases();
+
+  // Case: a carried line's branch in lane 6
+  lane_six_case();
 endtask
 
 // Check predictor updates for every branch count and mismatch
@@ -1973,7 +2017,8 @@
   reg_expect(A_MISSES, 32'h1, "misses after the first lookup");
   reg_expect(A_MISMATCHES, 32'h0, "mismatches");
   reg_expect(A_FILLS, 32'h0, "fills");
-  for (int a = 8; a < 16; a++)
+  reg_expect(A_DROPS, 32'h0, "drops");
+  for (int a = 9; a < 16; a++)
     reg_expect(4'(a), 32'h0, "unused address");
   reg_expect(4'd3, 32'h0, "unused address");
 
@@ -2078,6 +2123,7 @@
   reg_expect(A_HITS, 32'h0, "hits after a clear");
   reg_expect(A_MISSES, 32'h0, "misses after a clear");
   reg_expect(A_FILLS, 32'h0, "fills after a clear");
+  reg_expect(A_DROPS, 32'h0, "drops after a clear");
   forbid_miss = 1;
   redirect(at(BASE_LOOP, 4));
   wait_cycles(30);
@@ -2281,6 +2327,8 @@
   int extra_seeds [2];
   bit [47:0] pc;
   bit [31:0] value;
+  int fills_before;
+  int drops_before;
   if (!$value$plusargs("random_cycles=%d", random_cycles))
     random_cycles = 52000;
   if (!$value$plusargs("regression_cycles=%d", regression_cycles))
@@ -2317,12 +2365,17 @@
     invalidate_all("before a fill under probes");
     pc = code_pc[random_below(code_count)];
     enter_miss(pc);
+    read_line_counters(fills_before, drops_before);
+    rules_start(pc);
     fetch_flood = 1;
     retire_start(pc, 1 + k, k % 2, 0);
     retire_budget = 300;
     wait_retire_done(3000);
     wait_cycles(20);
     fetch_flood = 0;
+    rules_stop();
+    expect_line_total(fills_before, drops_before, rule_line_pc.size(), rules_fifth_count(),
+                      $sformatf("a fill at %0d micro-ops a cycle under probes", 1 + k));
 
     // Look up every instruction, so that every written line is judged
     for (int i = 0; i < code_count; i++) begin
diff -ruN a/tb/lowick_lb_tb.sv b/tb/lowick_lb_tb.sv
--- a/tb/lowick_lb_tb.sv	2026-12-20 15:39:10.700933344 +0000
+++ b/tb/lowick_lb_tb.sv	2026-12-20 15:39:10.708868574 +0000
@@ -157,6 +157,7 @@
   `include "lb_tb_tests.svh"
   `include "lb_tb_directed.svh"
   `include "lb_tb_fill_rules.svh"
+  `include "lb_tb_drops.svh"
 
   // Count core_clk edges
   always @(posedge core_clk)
