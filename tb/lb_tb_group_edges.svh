// Retire groups at reset, redirect, miss and lookup edges

localparam bit [47:0] BASE_RESET_SPLIT = 48'h6e47_d3a0_7300;
localparam bit [47:0] BASE_RESET_SPLIT3 = 48'h6e47_d3a0_7340;
localparam bit [47:0] BASE_EDGE_A = 48'h6e47_d3a0_7400;
localparam bit [47:0] BASE_EDGE_B = 48'h6e47_d3a0_7440;
localparam bit [47:0] BASE_EDGE_M = 48'h6e47_d3a0_7480;
localparam bit [47:0] BASE_EDGE_C = 48'h6e47_d3a0_74c0;
localparam bit [47:0] BASE_EDGE_D = 48'h6e47_d3a0_7500;
localparam bit [47:0] BASE_EDGE_S = 48'h6e47_d3a0_7540;
localparam bit [47:0] BASE_EDGE_L = 48'h6e47_d3a0_75a0;

// Edges from the first edge that samples core_rst_n high to the first ready edge
localparam int FIRST_READY = 34;

// Build loops of one instruction of two or three micro-ops and a return
task automatic prog_reset_split();
  place_at(BASE_RESET_SPLIT);
  plain(2);
  ret(1, BASE_RESET_SPLIT);
  place_at(BASE_RESET_SPLIT3);
  plain(3);
  ret(1, BASE_RESET_SPLIT3);
endtask

// Retire an instruction whose first micro-ops fall in the reset walk
// A redirect to the loop is held in the walk, and the plan's groups begin at an edge counted
// from the first ready edge. The groups in the walk are dropped, but the instruction that
// they begin still does not start until its next pass. The fill unit must therefore build
// the loop line from the next whole pass, with the instruction's first micro-op in slot 0.
task automatic reset_split_trial(bit [47:0] pc, int from_ready, int plan [$]);
  int first_ready;
  int uops;
  string widths;
  string what;
  uops = code_uops[pc_index[pc]];
  widths = "";
  foreach (plan[k])
    widths = (k == 0) ? $sformatf("%0d", plan[k]) : $sformatf("%s, %0d", widths, plan[k]);
  what = $sformatf("an instruction of %0d micro-ops at %h retired in groups of %s micro-ops from edge %0d after the first ready edge",
                   uops, pc, widths, from_ready);
  note($sformatf("reset: %s", what));
  max_cycles = max_cycles + 600;
  core_reset(4);
  first_ready = release_edge + FIRST_READY;
  redirect_at(release_edge + 9, pc);
  wait_edge(first_ready + from_ready - 2);
  retire_start(pc, 8, 0, 0);
  retire_plan = plan;
  retire_stop_at(pc, 3);
  wait_retire_done(100);
  wait_edge(ready_edge);
  wait_cycles(write_bound + 4);
  expect_fills(1, what);
  expect_line(pc, uops + 1, pc, 90, $sformatf("the first micro-op after the reset walk is not an instruction start after %s", what));
endtask

task automatic reset_split_cases();
  note("reset: an instruction split across the end of the reset walk");
  reset_split_trial(BASE_RESET_SPLIT, -1, '{1, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT, -2, '{1, 0, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT, -1, '{1, 0, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT, -6, '{1, 0, 0, 0, 0, 0, 0, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT3, -1, '{2, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT3, -1, '{1, 0, 8});
  reset_split_trial(BASE_RESET_SPLIT3, -3, '{1, 0, 1, 0, 8});
  check_counters();
endtask

// Build the two-line loop, the line before a missing PC, the lines built at a takeover and its loop
// Line A holds three slots and exits at the jump to B, whose two slots exit at the jump back to
// A. Line M is A's copy that jumps to C. Lines S1 and S2 end at serializing micro-ops.
task automatic prog_edges();
  place_at(BASE_EDGE_A);
  plain(1);
  plain(2);
  jump(BASE_EDGE_B);
  place_at(BASE_EDGE_B);
  plain(2);
  jump(BASE_EDGE_A);
  place_at(BASE_EDGE_M);
  plain(1);
  plain(2);
  jump(BASE_EDGE_C);
  place_at(BASE_EDGE_C);
  plain(2);
  ret(1, BASE_EDGE_D);
  place_at(BASE_EDGE_D);
  plain(1);
  ret(1, BASE_EDGE_C);
  place_at(BASE_EDGE_S);
  plain(2);
  serial(1, 0);
  plain(3);
  serial(1, 0);
  plain(1);
  plain(1);
  place_at(BASE_EDGE_L);
  plain(3);
  ret(1, BASE_EDGE_L);
endtask

// Retire one micro-op per group, 14 idle cycles apart, up to a PC
task automatic retire_slowly(bit [47:0] from, bit [47:0] stop_pc, int visits);
  retire_start(from, 8, 0, 0);
  for (int k = 0; k < 12; k++) begin
    retire_plan.push_back(1);
    for (int i = 0; i < 14; i++)
      retire_plan.push_back(0);
  end
  retire_stop_at(stop_pc, visits);
  wait_retire_done(200);
  wait_cycles(write_bound + 4);
endtask

// Compare the line counters with a reading taken before a trial
task automatic expect_counted(int fills_before, int drops_before, int fills_min, int total, string what);
  int fills;
  int drops;
  read_line_counters(fills, drops);
  fills = fills - fills_before;
  drops = drops - drops_before;
  if (fills + drops != total || fills < fills_min)
    fail($sformatf("fills rose by %0d and drops by %0d after %s, expected %0d finished lines, at least %0d written (Fill, Line write)",
                   fills, drops, what, total, fills_min));
  else
    note($sformatf("%s: fills rose by %0d and drops by %0d", what, fills, drops));
endtask

// Finish the armed line with the group sampled around a redirect to its own start PC
// A redirect to A arms the fill unit while the loop of A and B runs. Ten edges later one group
// holds all of A and B's first two micro-ops, and a second redirect to A is sampled offset edges
// from it. Whichever comes first at the same edge, the group finishes A, and with no other line
// waiting A is written again.
task automatic redirect_edge_trial(int offset);
  int fills_before;
  int drops_before;
  int group_edge;
  string side;
  string what;
  side = "before";
  if (offset < 0)
    side = "after";
  what = $sformatf("a group that finishes armed line %h sampled %0d edges %s a redirect to %h", BASE_EDGE_A, (offset < 0) ? -offset : offset,
                   side, BASE_EDGE_A);
  note($sformatf("redirects: %s", what));
  max_cycles = max_cycles + 500;
  enter_miss(NOWHERE + 48'h740 + 48'(4 * (offset + 3)));
  read_line_counters(fills_before, drops_before);
  redirect_driven(BASE_EDGE_A);
  group_edge = cycle + 11;
  fork
    redirect_at(group_edge + offset, BASE_EDGE_A);
    begin
      wait_edge(group_edge - 2);
      retire_start(BASE_EDGE_A, 8, 0, 0);
      retire_plan = '{6};
      retire_stop_at(BASE_EDGE_B + 48'd4, 1);
    end
  join
  wait_retire_done(20);
  wait_edge(group_edge + 60);
  if (retire_last_cycle != group_edge - 1)
    fail($sformatf("bench: the group of %s was driven for edge %0d, not %0d", what, retire_last_cycle + 1, group_edge));
  enter_miss(NOWHERE + 48'h780 + 48'(4 * (offset + 3)));
  wait_cycles(write_bound);
  expect_counted(fills_before, drops_before, 1, 1, what);
endtask

// Finish the armed line with the group sampled around the miss of its exit
// A redirect to M hits, and the lookup of its exit C misses with its tag read at edge T. One
// group holds all of M and C's first micro-op, and the next the rest of C, C's return and D's
// first micro-op. A group sampled at T+1 or earlier finishes M, and the fill unit then seeks C
// from the group after it, so no line at C is built. A later group starts and finishes C.
task automatic miss_edge_trial(int offset);
  int fills_before;
  int drops_before;
  int redirect_edge;
  int miss_tag;
  int group_edge;
  string what;
  what = $sformatf("a group that finishes armed line %h and holds the first micro-op of %h, sampled %0d edges after the miss of %h takes effect",
                   BASE_EDGE_M, BASE_EDGE_C, offset, BASE_EDGE_C);
  note($sformatf("redirects: %s", what));
  max_cycles = max_cycles + 1200;
  invalidate_all(what);
  enter_miss(BASE_EDGE_M);
  retire_slowly(BASE_EDGE_M, BASE_EDGE_C + 48'd4, 1);
  expect_line(BASE_EDGE_M, 3, BASE_EDGE_C, 92, "it is finished with no other line waiting");
  read_line_counters(fills_before, drops_before);

  // Redirect to M and retire around the miss of C
  redirect_edge = cycle + 4;
  miss_tag = lookup_edge_from(redirect_edge + 1) + 2;
  group_edge = miss_tag + 1 + offset;
  fork
    redirect_at(redirect_edge, BASE_EDGE_M);
    begin
      wait_edge(group_edge - 2);
      retire_start(BASE_EDGE_M, 8, 0, 0);
      retire_plan = '{5, 3};
      retire_stop_at(BASE_EDGE_D + 48'd4, 1);
    end
  join
  wait_retire_done(20);
  wait_cycles(write_bound + 4);
  if (last_miss_pc != BASE_EDGE_C || last_miss_edge != miss_tag + 3)
    fail($sformatf("bench: the lookup of %h did not miss at edge %0d (last miss %h at edge %0d)", BASE_EDGE_C, miss_tag + 3, last_miss_pc, last_miss_edge));
  if (retire_last_cycle != group_edge)
    fail($sformatf("bench: the groups of %s were not driven for edges %0d and %0d", what, group_edge, group_edge + 1));
  expect_counted(fills_before, drops_before, 1, 1, what);
  if (offset <= 0)
    expect_no_line(BASE_EDGE_C, 93, $sformatf("the fill unit seeks %h only from the group after %s", BASE_EDGE_C, what));
  else
    expect_line(BASE_EDGE_C, 3, BASE_EDGE_D, 94, $sformatf("the fill unit seeks %h in %s", BASE_EDGE_C, what));
endtask

// Finish a built line with the group sampled around the start of a takeover
// A miss arms the fill unit for S1, which one group holds whole. The next group finishes S1 and
// holds all of S2, which ends in its last lane, and a probe of the resident loop line L hits with
// its tag read at lookup edge T. The group that finishes S2 is sampled offset edges after T+1.
// Sampled at T+1 or earlier it finishes S2 before the lookup starts. Later, S2 is lost, because
// the fill unit is not armed for it.
task automatic takeover_edge_trial(int offset);
  int fills_before;
  int drops_before;
  int t;
  int first_group;
  int plan [$];
  string what;
  what = $sformatf("a group that finishes line %h sampled %0d edges after the takeover of %h starts the lookup",
                   BASE_EDGE_S + 48'd8, offset, BASE_EDGE_L);
  note($sformatf("redirects: %s", what));
  max_cycles = max_cycles + 900;
  invalidate_all(what);
  fill_loop_line(BASE_EDGE_L);
  enter_miss(BASE_EDGE_S);
  read_line_counters(fills_before, drops_before);

  // Retire S1 and S2, then the group that finishes S2, around the takeover
  t = lookup_edge_from(cycle + 20);
  first_group = t - 14;
  plan = '{3, 0, 4};
  for (int e = first_group + 3; e < t + 1 + offset; e++)
    plan.push_back(0);
  plan.push_back(1);
  wait_edge(first_group - 2);
  retire_start(BASE_EDGE_S, 8, 0, 0);
  retire_plan = plan;
  retire_stop_at(BASE_EDGE_S + 48'd20, 1);
  expect_takeover = t;
  fetch_at(t - 1, BASE_EDGE_L);
  wait_retire_done(40);
  wait_cycles(write_bound + CANCEL_EDGES + 4);
  if (last_takeover_edge != t)
    fail($sformatf("bench: the probe of %h did not take over at edge %0d (%s)", BASE_EDGE_L, t, what));
  if (retire_last_cycle != t + offset)
    fail($sformatf("bench: the group that finishes line %h was driven for edge %0d, not %0d", BASE_EDGE_S + 48'd8, retire_last_cycle + 1, t + 1 + offset));
  enter_miss(NOWHERE + 48'h7c0 + 48'(4 * (offset + 2)));
  wait_cycles(write_bound);
  expect_counted(fills_before, drops_before, 1, (offset <= 0) ? 2 : 1, what);
endtask

task automatic group_edge_cases();
  note("redirects: retire groups at the edge of a redirect, a miss and a takeover");
  invalidate_all("before the loop of A and B");
  enter_miss(BASE_EDGE_A);
  retire_slowly(BASE_EDGE_A, BASE_EDGE_A + 48'd4, 2);
  expect_line(BASE_EDGE_A, 3, BASE_EDGE_B, 95, "it is finished with no other line waiting");
  expect_line(BASE_EDGE_B, 2, BASE_EDGE_A, 96, "it is finished with no other line waiting");
  for (int offset = -3; offset <= 4; offset++)
    redirect_edge_trial(offset);
  for (int offset = -2; offset <= 3; offset++)
    miss_edge_trial(offset);
  for (int offset = -2; offset <= 2; offset++)
    takeover_edge_trial(offset);
  enter_miss(NOWHERE + 48'h7f0);
  check_counters();
endtask
