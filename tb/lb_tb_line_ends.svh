// Group rest and restart cases

localparam bit [47:0] BASE_OVER_REST = 48'h19d4_7b20_9000;
localparam bit [47:0] BASE_PAST_REST = 48'h19d4_7b20_a000;
localparam bit [47:0] BASE_OPEN_RETURN = 48'h19d4_7b20_b000;
localparam bit [47:0] BASE_OPEN_BRANCH = 48'h19d4_7b20_c000;
localparam bit [47:0] BASE_RESTART = 48'h3a6b_5c00_2200;

// Build a 12-slot line before an oversize instruction whose serializing micro-op is its third
// At eight micro-ops a cycle the line is finished by the group that holds micro-ops 4 to 11 of
// the instruction. The rest then begins at micro-op 0, in the group before, and holds the
// serializing micro-op, while the instruction goes on for two more groups.
task automatic prog_over_rest();
  place_at(BASE_OVER_REST);
  plain(4);
  plain(4);
  plain(4);
  serial(SLOTS + 4, 2);
  plain(4);
  plain(2);
  serial(1, 0);
  plain(3);
  plain(1);
endtask

// Build an oversize instruction followed by an instruction that continues past its group
// At eight micro-ops a cycle the oversize instruction ends in lane 1 of its third group, and the
// next instruction holds a serializing micro-op in lane 3 and ends in the group after.
task automatic prog_past_rest();
  place_at(BASE_PAST_REST);
  plain(SLOTS + 2);
  serial(8, 1);
  plain(3);
  serial(1, 0);
  plain(2);
  plain(1);
endtask

// Build a four-slot line followed by an instruction whose return is its third micro-op
// The first group holds the line and micro-ops 0 to 3 of the instruction, which ends in the next.
task automatic prog_open_return();
  place_at(BASE_OPEN_RETURN);
  plain(3);
  serial(1, 0);
  ret_at(6, 2, at(BASE_OPEN_RETURN, 3));
  plain(2);
  serial(1, 0);
  plain(4);
  plain(1);
endtask

// Build a three-slot line followed by two branches and an instruction whose branch is its second micro-op
// The first group holds the line, both branches and micro-ops 0 to 2 of the instruction, so its
// rest holds three conditional branches although the instruction ends in the next group.
task automatic prog_open_branch();
  place_at(BASE_OPEN_BRANCH);
  plain(2);
  serial(1, 0);
  cond(1, NOWHERE + 48'h680, B_NT);
  cond(1, NOWHERE + 48'h684, B_NT);
  cond_at(5, 1, NOWHERE + 48'h688, B_NT);
  plain(2);
  serial(1, 0);
  plain(3);
  plain(1);
endtask

// Build a line that ends in lane f-1, then two branches and an instruction whose branch is in lane 7
// The instruction starts in lane f+1 and ends in the next group, so the rest of the first group,
// from lane f on, holds three conditional branches, the third in its last lane.
localparam bit [47:0] BASE_REST_LANES = 48'h19d4_7b20_d000;

task automatic prog_rest_lane(int f);
  place_at(BASE_REST_LANES + 48'(f * 'h100));
  if (f > 1)
    plain(f - 1);
  serial(1, 0);
  cond(1, NOWHERE + 48'h690, B_NT);
  cond(1, NOWHERE + 48'h694, B_NT);
  cond_at(7 - f, 5 - f, NOWHERE + 48'h698, B_NT);
  plain(2);
  serial(1, 0);
  plain(3);
  plain(1);
endtask

// Build a three-slot line whose group goes on to a return, and the line that the return ends
task automatic prog_restart();
  place_at(BASE_RESTART);
  plain(2);
  serial(1, 0);
  plain(1);
  ret(1, at(BASE_RESTART, 4));
  plain(2);
  serial(1, 0);
  plain(3);
endtask

// Retire one pass from a start PC at eight micro-ops a cycle
task automatic rest_pass(bit [47:0] start, bit [47:0] stop_pc, int lines, string what);
  note($sformatf("line ends: %s", what));
  invalidate_all(what);
  clear_counters();
  enter_miss(start);
  retire_start(start, 8, 0, 0);
  retire_stop_at(stop_pc, 1);
  wait_retire_done(100);
  wait_cycles(write_bound + 4);
  expect_fills(lines, what);
endtask

// Look a line up alone and check its length and exit
task automatic expect_line(bit [47:0] pc, int length, bit [47:0] next, int stop, string what);
  bit found;
  look_up_line(pc, stop, found);
  if (!found)
    fail($sformatf("line %h was not written whole, but %s (Line end rules, Line write)", pc, what));
  else if (delivered_len[pc] != length || delivered_next[pc] != next)
    fail($sformatf("line %h delivered %0d micro-ops with dec_next_pc %h, expected %0d and %h because %s (Line end rules)",
                   pc, delivered_len[pc], delivered_next[pc], length, next, what));
endtask

// Look a line up alone and check that it misses
task automatic expect_no_line(bit [47:0] pc, int stop, string what);
  int prior;
  prior = delivered.exists(pc) ? delivered[pc] : 0;
  redirect_driven(pc);
  wait_cycles(12);
  if ((delivered.exists(pc) ? delivered[pc] : 0) != prior || last_miss_pc != pc)
    fail($sformatf("a line at %h was written, but %s (Line end rules)", pc, what));
  enter_miss(NOWHERE + 48'h5c0 + 48'(4 * stop));
endtask

// Drop the rest of a finishing group at a line end of an unfinished instruction
// In each case the rest of the group that finishes the first line holds a serializing micro-op,
// a return or a third conditional branch of an instruction that goes on into the next group.
// The rest is dropped, and the fill unit waits for a PC that the single pass does not retire
// again, so no later line may be written.
task automatic group_rest_cases();
  bit [47:0] x;
  max_cycles = max_cycles + 5000;

  // Case: the rest begins at an oversize instruction that does not fit the line before it
  x = at(BASE_OVER_REST, 3);
  rest_pass(BASE_OVER_REST, at(BASE_OVER_REST, 8), 1,
            "a 12-slot line finished by the group of an oversize instruction's fifth micro-op, whose rest holds its serializing micro-op");
  expect_line(BASE_OVER_REST, 12, x, 70, "it ends before the oversize instruction, with no other line waiting");
  expect_no_line(at(BASE_OVER_REST, 4), 71, "the fill unit waits for the exit of the line before the oversize instruction once the rest of its finishing group is dropped");

  // Case: the rest past an oversize instruction holds an instruction that continues
  rest_pass(BASE_PAST_REST, at(BASE_PAST_REST, 5), 0,
            "an oversize instruction that ends in a group whose rest past it holds a serializing micro-op of an unfinished instruction");
  expect_no_line(at(BASE_PAST_REST, 1), 72, "the rest past the oversize instruction holds a serializing micro-op, so it is dropped");
  expect_no_line(at(BASE_PAST_REST, 2), 73, "the fill unit waits for the instruction after the oversize one");

  // Case: a return in an unfinished instruction of the rest
  rest_pass(BASE_OPEN_RETURN, at(BASE_OPEN_RETURN, 6), 1,
            "a four-slot line whose finishing group goes on into an instruction with a return in that group");
  expect_line(BASE_OPEN_RETURN, 4, at(BASE_OPEN_RETURN, 2), 74, "it ends at its serializing micro-op, with no other line waiting");
  expect_no_line(at(BASE_OPEN_RETURN, 2), 75, "the return of the unfinished instruction is a second line end in the rest of the group");

  // Case: a third conditional branch in an unfinished instruction of the rest
  rest_pass(BASE_OPEN_BRANCH, at(BASE_OPEN_BRANCH, 8), 1,
            "a three-slot line whose finishing group holds two branches and the branch of an unfinished instruction");
  expect_line(BASE_OPEN_BRANCH, 3, at(BASE_OPEN_BRANCH, 2), 76, "it ends at its serializing micro-op, with no other line waiting");
  expect_no_line(at(BASE_OPEN_BRANCH, 2), 77, "the three conditional branches of the rest, one in an unfinished instruction, are a second line end");

  // Case: the same rest beginning in each lane from 1 to 5
  for (int f = 1; f <= 5; f++) begin
    x = BASE_REST_LANES + 48'(f * 'h100);
    rest_pass(x, at(x, (f > 1) ? 8 : 7), 1,
              $sformatf("a line ending in lane %0d, whose rest holds two branches and the branch of an unfinished instruction in lane 7", f - 1));
    expect_line(x, f, at(x, (f > 1) ? 2 : 1), 81 + 2 * f, "it ends at its serializing micro-op, with no other line waiting");
    expect_no_line(at(x, (f > 1) ? 2 : 1), 82 + 2 * f, $sformatf("the rest from lane %0d holds three conditional branches, one in an unfinished instruction", f));
  end
  check_counters();
endtask

// Restart after invalidate-all while the fill unit waits for the exit of a line
// The first group finishes line A and holds a return in its rest, so the fill unit waits for
// A's exit 3 when invalidate-all comes. After the walk it must wait for A's start PC, which the
// miss latched. A pass from the exit then builds nothing, and a pass from A's start builds A.
// No redirect or miss may come between the passes, since either would latch a new start PC.
task automatic restart_case();
  bit [47:0] start;
  bit [47:0] resync;
  bit [31:0] fills;
  bit [31:0] drops;
  max_cycles = max_cycles + 1500;
  start = BASE_RESTART;
  resync = at(BASE_RESTART, 2);
  note("registers: invalidate-all while the fill unit waits for the exit of a line");
  reg_write_word(A_INVALIDATE, 32'h1);
  wait_cycles(80);
  enter_miss(start);
  retire_start(start, 8, 0, 0);
  retire_stop_at(at(BASE_RESTART, 6), 1);
  wait_retire_done(50);
  invalidate_all("the fill unit waiting for the exit of a line whose finishing group held a return");
  clear_counters();

  // Retire from the exit, then from the start PC
  retire_start(resync, 8, 0, 0);
  retire_stop_at(at(BASE_RESTART, 6), 1);
  wait_retire_done(50);
  wait_cycles(write_bound + 4);
  reg_read(A_FILLS, fills);
  reg_read(A_DROPS, drops);
  if (fills != 0 || drops != 0)
    fail($sformatf("fills %0d and drops %0d after a pass from %h, the exit that the fill unit waited for when invalidate-all came; after the walk it must wait for %h, the start PC of the last miss (Mismatch counts and invalidation, Fill)",
                   fills, drops, resync, start));
  clear_counters();
  retire_start(start, 8, 0, 0);
  retire_stop_at(at(BASE_RESTART, 6), 1);
  wait_retire_done(50);
  wait_cycles(write_bound + 4);
  expect_fills(1, "a pass from the start PC of the last miss after invalidate-all");
  expect_line(start, 3, resync, 78, "after invalidate-all the fill unit waits for the start PC that the last miss latched");
  expect_no_line(resync, 79, "after invalidate-all the fill unit waits for the start PC of the last miss, not for the exit it waited for before");
  check_counters();
endtask

// Keep an ended line armed until its finishing group while its PC misses
// Four branches and then line A fill one group, so that A holds the fifth branch of the group,
// ends in the last lane and is always dropped. A redirect to A's start PC arms the fill unit
// and starts a lookup of A's old copy, which mismatches at threshold 0, so the lookup of the
// same PC misses after A has ended and before its finishing group. The fill unit is still
// armed for A, so the miss changes nothing: A is finished and counted as a drop, and the unit
// goes on at A's exit 3 and writes line B there.
localparam bit [47:0] BASE_ARMED_MISS = 48'h6e47_d3a0_6100;

task automatic prog_armed_miss();
  place_at(BASE_ARMED_MISS);
  for (int k = 0; k < 4; k++)
    cond(1, NOWHERE + 48'h6a0 + 48'(4 * k), B_NT);
  cond(1, at(BASE_ARMED_MISS, 4), B_NT);
  plain(2);
  serial(1, 0);
  plain(3);
  serial(1, 0);
  plain(4);
  plain(1);
endtask

task automatic armed_miss_case();
  bit [47:0] line;
  bit [47:0] next;
  int fills_before;
  int drops_before;
  int fills;
  int drops;
  int e;
  max_cycles = max_cycles + 1500;
  line = at(BASE_ARMED_MISS, 4);
  next = at(BASE_ARMED_MISS, 7);
  note("takeover: an armed line that ends with its group stays armed while its PC misses");
  invalidate_all("before an armed line whose PC misses before its finishing group");

  // Write the line alone, with its branch not taken and exit 0 at its own start
  enter_miss(line);
  retire_start(line, 8, 0, 0);
  retire_stop_at(at(BASE_ARMED_MISS, 10), 1);
  wait_retire_done(50);
  wait_cycles(write_bound + 4);
  expect_line(line, 4, next, 80, "it is finished with no other line waiting");

  // Arm for the line, and let its lookup mismatch until it misses
  set_control(1, 1, 0);
  predictor_table[line] = 3'b001;
  read_line_counters(fills_before, drops_before);
  e = cycle + 4;
  redirect_at(e, line);
  wait_edge(e + 1);
  retire_start(BASE_ARMED_MISS, 8, 0, 0);
  retire_stop_at(next, 1);
  wait_retire_done(20);

  // Retire the finishing group once the miss has come
  wait_edge(e + 20);
  if (last_miss_pc != line || last_miss_edge < e)
    fail($sformatf("bench: the lookup of %h did not miss after its mismatch at threshold 0 before its finishing group", line));
  retire_start(next, 8, 0, 0);
  retire_stop_at(at(BASE_ARMED_MISS, 10), 1);
  wait_retire_done(50);
  wait_cycles(write_bound + 4);
  predictor_table.delete(line);
  set_control(1, 1, 2);
  read_line_counters(fills, drops);
  if (fills - fills_before != 1 || drops - drops_before != 1)
    fail($sformatf("fills rose by %0d and drops by %0d, expected 1 and 1: line %h, dropped as the fifth branch of its group, stays armed until its finishing group although its PC missed, and line %h at its exit is then written (Fill, Line write)",
                   fills - fills_before, drops - drops_before, line, next));
  expect_line(next, 4, at(BASE_ARMED_MISS, 9), 81, "the fill unit goes on at the exit of the armed line that its missing PC did not restart");
  check_counters();
endtask

// Write a carried line whose first slots stay in the head line's buffer
// Line A holds a 13-micro-op instruction and the instruction after it, and ends at the direct
// jump in the last lane of its second group. The third group therefore finishes A with no rest
// to check, finishes the one-slot line B at the two jumps after it, and begins line C and the
// 15-micro-op instruction that does not fit after C. That instruction starts line D, which is
// carried while A and B wait. The last group finishes C at the instruction's thirteenth
// micro-op and D at the second micro-op of the instruction after it. Rules (a) and (c) let the
// fill unit drop C and D, but a line that is written must hold its own micro-ops, so D is looked
// up whatever the counters say.
localparam bit [47:0] BASE_SPLIT_OVER = 48'h6e47_d3a0_6400;
localparam int SPLIT_OVER_IDLE = 3;

task automatic prog_split_over();
  place_at(BASE_SPLIT_OVER + 48'hd4);
  plain(13);
  plain(2);
  jump(BASE_SPLIT_OVER);
  place_at(BASE_SPLIT_OVER);
  plain(1);
  jump(BASE_SPLIT_OVER + 48'hc);
  place_at(BASE_SPLIT_OVER + 48'hc);
  jump(BASE_SPLIT_OVER + 48'h10);
  plain(3);
  plain(1);
  plain(15);
  plain(2);
  plain(1);
endtask

// Retire the groups 8, 8, 8, idle, 8, 1 and 7 micro-ops wide, with more idle cycles in turn
task automatic split_over_cases();
  bit [47:0] kept [$];
  bit [47:0] looked [$];
  bit [47:0] expected [$];
  bit [47:0] start;
  bit [47:0] carried;
  start = BASE_SPLIT_OVER + 48'hd4;
  carried = BASE_SPLIT_OVER + 48'h18;
  kept = '{start, BASE_SPLIT_OVER};
  looked = '{carried};
  expected = '{start, BASE_SPLIT_OVER, BASE_SPLIT_OVER + 48'h10, carried};
  for (int idle = 0; idle <= SPLIT_OVER_IDLE; idle++) begin
    case_plan = '{8, 8, 8};
    for (int k = 0; k < idle; k++)
      case_plan.push_back(0);
    case_plan.push_back(8);
    case_plan.push_back(1);
    case_plan.push_back(7);
    line_write_case($sformatf("carried line %h overflows in its turn while lines A and B wait, %0d idle cycles after its first micro-op", carried, idle),
                    start, start, 8, '0, BASE_SPLIT_OVER + 48'h20, 1, kept, looked);
    case_plan.delete();
    if (rule_line_pc.size() != expected.size())
      fail($sformatf("bench: the carried line case finished %0d lines, not %0d", rule_line_pc.size(), expected.size()));
    else
      foreach (expected[n])
        if (rule_line_pc[n] != expected[n])
          fail($sformatf("bench: line %0d of the carried line case starts at %h, not %h", n, rule_line_pc[n], expected[n]));
  end
endtask

// Keep a line armed through a takeover when it ended while the block was stopped
// A miss arms the fill unit for line L, which one group begins with its group's fifth branch
// and ends with a return in the last lane, so rule (b) drops it and its finishing group is
// the next one. A takeover hit starts the lookup before that group. When the probe hits the
// loop line, the lookup runs on, and L must be finished and counted as a drop, after which the
// fill unit stops. When it hits the entry line, whose exit is L, the lookup misses L again,
// which the armed unit ignores, so it goes on at L's exit and writes line M.
localparam bit [47:0] BASE_ARMED_STOP = 48'h6e47_d3a0_6600;
localparam bit [47:0] ARMED_STOP_ENTRY = 48'h6e47_d3a0_6800;

task automatic prog_armed_stop();
  place_at(BASE_ARMED_STOP + 48'hf0);
  for (int k = 0; k < 5; k++)
    cond(1, NOWHERE + 48'h720 + 48'(4 * k), B_NT);
  plain(1);
  plain(1);
  ret(1, BASE_ARMED_STOP + 48'h110);
  plain(1);
  plain(1);
  ret(1, BASE_ARMED_STOP + 48'h11c);
  plain(1);
  plain(1);
  place_at(ARMED_STOP_ENTRY);
  plain(3);
  ret(1, BASE_ARMED_STOP + 48'h100);
endtask

task automatic armed_stop_trial(bit miss_again, int delay);
  bit [47:0] line;
  bit [47:0] after;
  bit [47:0] entry;
  int fills_before;
  int drops_before;
  int fills;
  int drops;
  int t;
  int stop;
  string what;
  string outcome;
  max_cycles = max_cycles + 900;
  line = BASE_ARMED_STOP + 48'h100;
  after = BASE_ARMED_STOP + 48'h110;
  entry = miss_again ? ARMED_STOP_ENTRY : ARMED_END_LOOP;
  stop = 96 + 2 * delay + 12 * int'(miss_again);
  what = $sformatf("armed line %h ended while stopped, takeover at %h %0d cycles later", line, entry, delay);
  outcome = "and the fill unit then stops";
  if (miss_again) begin
    what = {what, " and a miss of the line after it"};
    outcome = "and the miss of its own PC changes nothing, so line M at its exit is written";
  end
  note($sformatf("takeover: %s", what));
  invalidate_all("before an armed line that ends while the block is stopped");

  // Write the line that the takeover hits
  // The entry line ends in lane 3, and the return in the rest of its group drops the rest, so
  // L is not built.
  enter_miss(entry);
  if (miss_again) begin
    retire_start(entry, 8, 0, 0);
    retire_stop_at(after, 1);
    wait_retire_done(20);
  end else begin
    retire_loop_passes(entry, 0);
  end
  wait_cycles(write_bound + 4);
  expect_line(entry, miss_again ? 4 : 8, miss_again ? line : entry, stop, "it is finished with no other line waiting");

  // Arm for L and end it with its group while stopped
  read_line_counters(fills_before, drops_before);
  enter_miss(line);
  retire_start(BASE_ARMED_STOP + 48'hf0, 8, 0, 0);
  retire_stop_at(after, 1);
  wait_retire_done(20);

  // Take over, and with the entry line wait for the miss of L
  wait_cycles(delay);
  t = lookup_edge_from(cycle + 5);
  fetch_at(t - 1, entry);
  wait_edge(t + 8);
  if (last_takeover_edge != t)
    fail($sformatf("bench: the probe of %h at edge %0d did not take over (%s)", entry, t, what));
  if (miss_again && (last_miss_pc != line || last_miss_edge <= t))
    fail($sformatf("bench: the lookup of %h did not miss after the takeover (%s)", line, what));

  // Retire the finishing group, then stop the loop
  retire_start(after, 8, 0, 0);
  retire_stop_at(BASE_ARMED_STOP + 48'h120, 1);
  wait_retire_done(20);
  wait_cycles(write_bound + CANCEL_EDGES + 4);
  if (!miss_again) begin
    enter_miss(NOWHERE + 48'h7c0 + 48'(4 * delay));
    wait_cycles(write_bound);
  end
  read_line_counters(fills, drops);
  fills = fills - fills_before;
  drops = drops - drops_before;
  if (fills != int'(miss_again) || drops != 1)
    fail($sformatf("fills rose by %0d and drops by %0d, expected %0d and 1: %s, stays armed until its finishing group, where it is dropped as the fifth branch of its group, %s (Fill, Line write)",
                   fills, drops, int'(miss_again), what, outcome));
  if (miss_again)
    expect_line(after, 3, BASE_ARMED_STOP + 48'h11c, stop + 1, "the armed fill unit ignores the miss of its own start PC and goes on at the exit of the dropped line");
  else
    expect_no_line(after, stop + 1, "the fill unit stops once the armed line is finished while the lookup runs");
  check_counters();
endtask

task automatic armed_stop_cases();
  for (int delay = 0; delay <= 5; delay += 5) begin
    armed_stop_trial(0, delay);
    armed_stop_trial(1, delay);
  end
endtask
