// Split line cases

localparam bit [47:0] BASE_CHAIN = 48'h6e47_d3a0_bc4c;
localparam bit [47:0] BASE_CHAIN_SHORT = 48'h6e47_d3a0_4600;
localparam bit [47:0] BASE_LEND = 48'h6e47_d3a0_7600;
localparam bit [47:0] BASE_LEND_END = 48'h6e47_d3a0_7700;

// Build a chain of lines, each ended before an instruction that does not fit
// At eight micro-ops a cycle the chain's first micro-op is the last lane of the first group. The
// 16-slot chain runs bc54 (9 slots), bc64 (15), bc74 and bc84 (16 each), bc98 (1, ended by a jump
// to bcac), bcac (6) and the carried line bcb8 (16), whose 13-micro-op instruction spans three
// groups. The last group finishes both bcac and bcb8. The 12-slot chain runs 4600 (12 slots, ended
// by a jump), 4610 (1), 4614 (12), 4618 (1) and the carried line 461c (12), whose instruction
// fills the line, and two one-micro-op instructions follow it.
task automatic prog_carried_chain();
  if (SLOTS == 16) begin
    place_at(BASE_CHAIN);
    plain(3);
    plain(4);
    plain(2);
    plain(2);
    plain(2);
    plain(3);
    plain(8);
    plain(2);
    plain(2);
    plain(3);
    for (int k = 0; k < 4; k++)
      plain(4);
    plain(5);
    plain(3);
    plain(3);
    plain(3);
    plain(2);
    plain(1);
    jump(BASE_CHAIN + 48'h60);
    place_at(BASE_CHAIN + 48'h60);
    plain(2);
    plain(2);
    plain(2);
    plain(13);
    plain(3);
    plain(1);
    plain(1);
  end else begin
    place_at(BASE_CHAIN_SHORT - 48'hc);
    plain(1);
    plain(1);
    plain(1);
    plain(3);
    plain(4);
    plain(5);
    jump(BASE_CHAIN_SHORT + 48'h10);
    plain(1);
    plain(SLOTS);
    plain(1);
    plain(SLOTS);
    plain(1);
    plain(1);
    plain(1);
  end
endtask

// Retire the chain at eight micro-ops a cycle and look every line up
// Each line that is delivered must hold its own micro-ops, and the carried line is looked up
// whether or not the rules let the fill unit drop it.
task automatic carried_chain_case();
  bit [47:0] kept [$];
  bit [47:0] looked [$];
  if (SLOTS == 16) begin
    kept = '{BASE_CHAIN + 48'h8};
    looked = '{BASE_CHAIN + 48'h6c};
    line_write_case("a chain of lines ended before instructions that do not fit, the last group finishing two of them",
                    BASE_CHAIN + 48'h8, BASE_CHAIN, 8, '0, BASE_CHAIN + 48'h78, 1, kept, looked);
  end else begin
    kept = '{BASE_CHAIN_SHORT};
    looked = '{BASE_CHAIN_SHORT + 48'h1c};
    line_write_case("a chain of lines ended before instructions that do not fit, a carried line filled by one instruction",
                    BASE_CHAIN_SHORT, BASE_CHAIN_SHORT - 48'hc, 8, '0, BASE_CHAIN_SHORT + 48'h28, 1, kept, looked);
  end
endtask

// Build lines that follow a split line finished by the same group
// In both programs the nine-slot line W still waits when the instruction that starts the split
// line B begins, so that instruction cannot be kept in W's buffer and B takes its first slots
// from the buffer of line A, the line before it. In the first program the eight-slot line A ends
// before a 12-micro-op instruction, and B ends at the direct jump to C, which retires alone at
// the end of a group. The next group holds all of C, ended by its third branch, and the first
// micro-op after C. In the second program A holds six slots, an 11-micro-op instruction starts
// B, B ends at an indirect branch followed by a direct jump in the last lane, and the next group
// holds the three-slot line C, ended by a serializing micro-op, and an indirect branch.
task automatic prog_split_lend();
  place_at(BASE_LEND - 48'hc);
  plain(4);
  plain(4);
  serial(1, 0);
  place_at(BASE_LEND);
  plain(4);
  plain(4);
  plain(12);
  cond(3, NOWHERE + 48'h760, B_NT);
  cond(1, NOWHERE + 48'h764, B_NT);
  jump(BASE_LEND + 48'h20);
  place_at(BASE_LEND + 48'h20);
  cond(3, NOWHERE + 48'h768, B_NT);
  cond(3, NOWHERE + 48'h76c, B_NT);
  cond(1, NOWHERE + 48'h770, B_NT);
  plain(1);
  plain(1);
  place_at(BASE_LEND_END - 48'hc);
  plain(4);
  plain(4);
  serial(1, 0);
  place_at(BASE_LEND_END);
  plain(2);
  cond(3, NOWHERE + 48'h774, B_NT);
  plain(1);
  plain(11);
  cond(1, NOWHERE + 48'h778, B_NT);
  indirect(2, BASE_LEND_END + 48'h18);
  jump(BASE_LEND_END + 48'h20);
  place_at(BASE_LEND_END + 48'h20);
  serial(3, 1);
  indirect(1, BASE_LEND_END + 48'h28);
  plain(1);
endtask

// Retire each program in groups of the given widths
// Idle cycles after the group that finishes A let A be written before C starts, so no line
// waits while C is built, and C finishes only line B. Line write rule (a) then requires C.
task automatic split_lend_cases();
  bit [47:0] kept [$];
  bit [47:0] none [$];
  bit [47:0] first;
  bit [47:0] line;
  int idle;
  for (int variant = 0; variant < 4; variant++) begin
    idle = write_bound + 2 + 6 * (variant % 2);
    if (variant < 2) begin
      first = BASE_LEND - 48'hc;
      line = BASE_LEND + 48'h20;
      case_plan = '{8, 1, 8, 2, 2, 1, 2, 2};
      for (int k = 0; k < idle; k++)
        case_plan.push_back(0);
      case_plan = {case_plan, 2, 1, 2, 2, 1, 8};
    end else begin
      first = BASE_LEND_END - 48'hc;
      line = BASE_LEND_END + 48'h20;
      case_plan = '{8, 1, 6, 2, 2, 2, 2, 4};
      for (int k = 0; k < idle; k++)
        case_plan.push_back(0);
      case_plan = {case_plan, 0, 1, 0, 2, 4};
    end
    kept = '{line};
    line_write_case($sformatf("line %h follows a split line that the same group finishes, %0d idle cycles after the line before the split line is finished",
                              line, idle),
                    first, first, 8, '0, (variant < 2) ? BASE_LEND + 48'h30 : BASE_LEND_END + 48'h28, 1, kept, none);
    case_plan.delete();
  end
endtask
