// Twelve-slot line cases

localparam bit [47:0] BASE_FULL = 48'h6e47_d3a0_7800;
localparam bit [47:0] BASE_OVERSIZE = 48'h6e47_d3a0_7900;

// Build lines whose last group ends a carried line while the buffer it needs is under write
// The ten-slot line at 78d0 jumps to the two-slot line 7800, which ends at an indirect branch.
// In the cases below one group finishes both, so line 7808 (nine slots) is built with both
// buffers full. Line 7820 (four slots) ends before the nine-micro-op instruction 7824, and the
// group that holds the last micro-ops of 7824 finishes 7820 and the carried line 7824, which
// ends before 7828 in its turn.
task automatic prog_carried_full();
  place_at(BASE_FULL + 48'hd0);
  plain(3);
  plain(1);
  plain(1);
  plain(3);
  plain(2);
  jump(BASE_FULL);
  place_at(BASE_FULL);
  plain(1);
  indirect(1, BASE_FULL + 48'h8);
  plain(1);
  plain(2);
  plain(1);
  plain(1);
  plain(1);
  plain(3);
  plain(4);
  plain(9);
  plain(4);
  plain(1);
  ret(2, BASE_FULL + 48'h34);
  plain(1);
  plain(1);
  serial(1, 0);
  plain(1);
  plain(1);
endtask

// Retire the lines so that the carried line ends at the tag probe of the line in its buffer
// While stopped, the two lines that the third group finishes are probed at the second and
// fourth edges after the edge that samples it. The carried line ends in the third group after
// it, whose header write meets the second probe. The later variants delay that group by one or
// two idle cycles, to the cycle in which that line is written and past it.
task automatic carried_full_cases();
  bit [47:0] kept [$];
  bit [47:0] looked [$];
  if (SLOTS != 12) begin
    fail($sformatf("bench: phase carried_full is built for 12 slots, not %0d", SLOTS));
    return;
  end
  kept = '{BASE_FULL + 48'hd0, BASE_FULL};
  looked = '{BASE_FULL + 48'h20, BASE_FULL + 48'h24, BASE_FULL + 48'h28};
  for (int idle = 0; idle < 3; idle++) begin
    case_plan = '{8, 3, 8, 6, 7};
    for (int k = 0; k < idle; k++)
      case_plan.push_back(0);
    case_plan = {case_plan, 8, 8};
    line_write_case($sformatf("a carried line that overflows in its turn while the line in its buffer is written, %0d idle cycles before its last group",
                              idle),
                    BASE_FULL + 48'hd0, BASE_FULL + 48'hd0, 8, '0, BASE_FULL + 48'h44, 1, kept, looked);
    case_plan.delete();
  end
endtask

// Build a split line that holds only an instruction longer than the line
// The nine-slot line W at 7900 still waits when the 13-micro-op instruction at 7914 begins, so
// that instruction is lent its first slots by the buffer of the eight-slot line A at 790c. Line
// N at 7918 (six slots, ended by a serializing micro-op) starts in the group that holds the last
// micro-ops of the long instruction.
task automatic prog_oversize_lend();
  place_at(BASE_OVERSIZE);
  plain(4);
  plain(4);
  serial(1, 0);
  plain(4);
  plain(4);
  plain(SLOTS + 1);
  plain(2);
  plain(3);
  serial(1, 0);
  plain(1);
  plain(1);
endtask

// Retire the program and check that the line after the long instruction is written
// The line tracker does not follow an instruction longer than the line, so the lines are
// judged here. A is written by the write bound after the group that finishes it, and the idle
// cycles put N's first group past that bound. No other line finishes meanwhile, so no line
// waits while N is built and Line write rule (a) requires N.
task automatic oversize_lend_case(int idle);
  bit [47:0] line_w;
  bit [47:0] line_a;
  bit [47:0] line_long;
  bit [47:0] line_n;
  int fills;
  int drops;
  bit found;
  line_w = BASE_OVERSIZE;
  line_a = BASE_OVERSIZE + 48'hc;
  line_long = BASE_OVERSIZE + 48'h14;
  line_n = BASE_OVERSIZE + 48'h18;
  max_cycles = max_cycles + 800;
  note($sformatf("line write: line %h after a dropped split line of one %0d-micro-op instruction, %0d idle cycles after line %h is finished",
                 line_n, SLOTS + 1, idle, line_a));
  invalidate_all("before the case of an oversize split line");
  clear_counters();
  init_fill_model();
  enter_miss(line_w);
  fill_model_start(line_w);

  // Retire W, A and the first five micro-ops of the long instruction, pause, then the rest
  retire_start(line_w, 8, 0, 0);
  retire_plan = '{8, 1, 8, 1, 2, 2};
  for (int k = 0; k < idle; k++)
    retire_plan.push_back(0);
  retire_plan = {retire_plan, 6, 7, 3};
  retire_stop_at(BASE_OVERSIZE + 48'h28, 1);
  wait_retire_done(100);
  wait_cycles(write_bound + 4);
  fill_model_stop();
  if (model_lines != 3)
    fail($sformatf("bench: the fill model finished %0d lines, expected W, A and N", model_lines));

  // Compare the counters with the three finished lines
  read_line_counters(fills, drops);
  if (fills + drops != 3)
    fail($sformatf("fills %0d and drops %0d add up to %0d, but lines %h, %h and %h were finished (Line write, Register port)",
                   fills, drops, fills + drops, line_w, line_a, line_n));
  else if (drops > 1)
    fail($sformatf("drops reads %0d, but only line %h may be dropped, because line %h waited while it was built (Line write)",
                   drops, line_a, line_w));
  else
    note($sformatf("three lines finished, %0d written, %0d dropped", fills, drops));

  // Look up every line
  look_up_line(line_w, 0, found);
  if (!found)
    fail($sformatf("line %h finished with no other line waiting since its first micro-op and was not written (Line write)", line_w));
  look_up_line(line_n, 1, found);
  if (!found)
    fail($sformatf("line %h after the dropped line of instruction %h was not written, although no line waited from its first micro-op to its finishing group (Line write, Line end rules)",
                   line_n, line_long));
  look_up_line(line_long, 2, found);
  if (found)
    fail($sformatf("a line at %h was delivered, but an instruction longer than the line drops the line that it starts (Line end rules)", line_long));
  look_up_line(line_a, 3, found);
  note($sformatf("line %h %s", line_a, found ? "is resident" : "was dropped"));
  check_counters();
endtask

task automatic oversize_lend_cases();
  if (SLOTS != 12) begin
    fail($sformatf("bench: phase oversize_lend is built for 12 slots, not %0d", SLOTS));
    return;
  end
  oversize_lend_case(write_bound + 2);
  oversize_lend_case(write_bound + 8);
endtask
