# Lowick-LB reference model tests

import random

import pytest

from lowick_model import (
    COND, INDIRECT, JUMP, LANES, PC_MASK, PLAIN, RETURN, SERIAL, SLOTS,
    Branch, ClearDrops, CoreReset, Halt, InvalidateAll, Line, LoopCache, Miss,
    RELEASES, Program, Purge, RegisterReset, Redirect, Reset, RetiredUop, Takeover,
    execute, fill, follow, line_meta_bus, line_uop_bus, match_prefix,
    pack_meta_word, pack_tag_word, packet_count, pc_from, recover_pcs, replay,
    retire_groups, run_lookups, set_index, tag_of, unpack_meta_word,
    unpack_tag_word, uop_value, uops_per_cycle,
)


def uop(pc, kind=PLAIN, eoi=True, taken=False, alt_pc=0, number=0):
    return RetiredUop(pc, kind, eoi, taken, alt_pc, uop_value(pc, number))


def values(pc, count):
    return [uop_value(pc, number) for number in range(count)]


def summary(line):
    return line.start_pc, line.length, line.exit, line.end


def same_set_pcs(count, index=0):
    return [pc_from(tag, index) for tag in range(1, count + 1)]


def own_edge(release):
    # Give events an edge without a group, because release 2.2 uses that group first
    return [[]] if release == "2.2" else []


# Index hash, tag and SRAM words

def test_index_and_tag():
    assert set_index(0x1234) == 0x14 ^ 0x11
    assert tag_of(0x1234) == 0x91
    assert set_index(0x3FF) == 0
    assert set_index(0x21) == 0
    assert tag_of(0xFFFF_FFFF_FFFF) == (1 << 43) - 1

    rng = random.Random(7)
    for _ in range(1000):
        pc = rng.getrandbits(48)
        assert pc_from(tag_of(pc), set_index(pc)) == pc


def test_tag_word_round_trip():
    word = pack_tag_word(0x91, True)
    assert word == 0x91 | (1 << 43)
    assert pack_tag_word((1 << 43) - 1, False) == (1 << 43) - 1

    rng = random.Random(11)
    for _ in range(200):
        tag = rng.getrandbits(43)
        valid = rng.random() < 0.5
        unpacked = unpack_tag_word(pack_tag_word(tag, valid))
        assert (unpacked.tag, unpacked.valid, unpacked.spare) == (tag, valid, 0)

    assert unpack_tag_word(3 << 44).spare == 3
    with pytest.raises(ValueError):
        pack_tag_word(1 << 43, True)


def test_meta_word_bits():
    target = 0x1234_5678_9ABC
    word = pack_meta_word(1, target, slot=9, taken=True, present=True)
    assert word == (target | set_index(target) << 48 | 9 << 53 | 1 << 57
                    | 1 << 58)
    assert pack_meta_word(3, target, length=16) == (
        target | set_index(target) << 48 | 15 << 59)
    assert pack_meta_word(3, target, length=16) >> 63 == 0
    assert pack_meta_word(0, 0, present=True) == 1 << 58


def test_meta_word_round_trip():
    rng = random.Random(13)
    for _ in range(200):
        target = rng.getrandbits(48)
        bank = rng.randrange(3)
        slot = rng.randrange(16)
        taken = rng.random() < 0.5
        meta = unpack_meta_word(bank, pack_meta_word(bank, target, slot, taken, True))
        assert (meta.target, meta.index, meta.slot, meta.taken, meta.present,
                meta.length) == (target, set_index(target), slot, taken, True, 0)

        length = rng.randrange(1, 17)
        meta = unpack_meta_word(3, pack_meta_word(3, target, length=length))
        assert (meta.target, meta.index, meta.length) == (
            target, set_index(target), length)
        assert (meta.slot, meta.taken, meta.present) == (0, False, False)


@pytest.mark.parametrize("arguments", [
    dict(bank=3, target=0, slot=1, length=1),
    dict(bank=3, target=0, present=True, length=1),
    dict(bank=3, target=0, length=0),
    dict(bank=3, target=0, length=17),
    dict(bank=0, target=0, length=1),
    dict(bank=4, target=0),
    dict(bank=0, target=1 << 48),
])
def test_meta_word_rejects_bad_fields(arguments):
    with pytest.raises(ValueError):
        pack_meta_word(**arguments)


def test_line_words_round_trip():
    line = Line(0x100, values(0x100, 12),
                [Branch(3, True, 0xA00), Branch(9, False, 0xB00)], 0xD00)
    words = line.meta_words()
    assert words[2] == 0
    assert Line.from_words(0x100, words, line.slots + [0] * 4) == line

    bus = line_meta_bus(line)
    for bank in range(4):
        assert (bus >> (64 * bank)) & ((1 << 64) - 1) == words[bank]
    assert (line_uop_bus(line) >> (64 * 11)) & ((1 << 64) - 1) == line.slots[11]


# Fill start

def test_fill_starts_at_instruction_boundary():
    stream = [
        [uop(0x200, eoi=False, number=0)],
        Redirect(0x200),
        [uop(0x200, number=1),
         uop(0x204, RETURN),
         uop(0x200, eoi=False, number=0),
         uop(0x200, number=1),
         uop(0x204, RETURN),
         uop(0x300)],
    ]
    result = fill(stream, None, release="2.1")
    assert len(result.lines) == 1
    line = result.lines[0]
    assert summary(line) == (0x200, 3, 0x300, "return")
    assert line.slots == values(0x200, 2) + values(0x204, 1)


@pytest.mark.parametrize("release", RELEASES)
def test_boundary_tracked_through_reset_walk(release):
    head = 0x5000
    first, second = uop(head, eoi=False, number=0), uop(head, number=1)
    back = uop(head + 4, RETURN)

    # Split the instruction at the loop head across the end of the reset walk
    stream = [[uop(0x100)], CoreReset(hold=5, walk=32)]
    stream += [[] for _ in range(10)] + [Redirect(head)] + [[] for _ in range(25)]
    stream += [[first], [], [second, back, first, second, back, first, second, back], []]
    result = fill(stream, None, release=release)
    assert result.resets == [Reset(cycle=1, ready=38, written=0)]

    # Start the line at the head's first micro-op of the next pass
    assert [summary(line) for line in result.lines] == [(head, 3, head, "return")]
    assert result.lines[0].slots == values(head, 2) + values(head + 4, 1)
    assert result.lines[0].opened == 38


def test_fill_starts_mid_group():
    stream = [[uop(0x100), uop(0x200), uop(0x204, RETURN), uop(0x300)]]
    result = fill(stream, 0x200)
    assert [summary(line) for line in result.lines] == [(0x200, 2, 0x300, "return")]
    assert result.partial.start_pc == 0x300


def test_direct_jump_ends_line():
    program = Program()
    program.add(0x100)
    program.add(0x104, JUMP, target=0x200)
    program.add(0x200)
    program.add(0x204, RETURN, target=0x300)
    program.add(0x300)
    groups = retire_groups(execute(program, 0x100), sizes=(2,))

    result = fill(groups, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "jump"),
        (0x200, 2, 0x300, "return"),
    ]
    assert result.lines[0].slots == [uop_value(0x100, 0)]

    # Start at a jump, which holds no slot
    groups = retire_groups(execute(program, 0x104), sizes=(2,))
    result = fill(groups, 0x104)
    assert [summary(line) for line in result.lines] == [(0x200, 2, 0x300, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x104, "no slots")]


def test_full_line_ends_at_jump():
    stream = [[uop(0x100 + 4 * number) for number in range(8)],
              [uop(0x120 + 4 * number) for number in range(8)],
              [uop(0x140, JUMP), uop(0x500), uop(0x504)],
              [uop(0x508, RETURN), uop(0x600)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, SLOTS, 0x500, "jump"),
        (0x500, 3, 0x600, "return"),
    ]


def test_jumps_after_line_end_belong_to_no_line():
    stream = [[uop(0x100), uop(0x104, RETURN), uop(0x200, JUMP)],
              [uop(0x300, JUMP), uop(0x400), uop(0x404, SERIAL)],
              [uop(0x408)]]
    result = fill(stream, 0x100)
    assert [(line.start_pc, line.length, line.exit, line.end, line.cycle)
            for line in result.lines] == [
        (0x100, 2, 0x400, "return", 1),
        (0x400, 2, 0x408, "serializing", 2),
    ]
    assert result.resyncs == []


def test_jump_end_skips_following_jumps():
    stream = [[uop(0x100), uop(0x104, COND, taken=True, alt_pc=0x108),
               uop(0x200, JUMP), uop(0x300, JUMP), uop(0x400, JUMP),
               uop(0x500), uop(0x504)],
              [uop(0x508, RETURN), uop(0x600)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x500, "jump"),
        (0x500, 3, 0x600, "return"),
    ]
    assert result.lines[0].exits() == [0x108, None, None, 0x500]


def test_third_branch_then_jump():
    stream = [[uop(0x100, COND, alt_pc=0x900), uop(0x104, COND, alt_pc=0x904),
               uop(0x108, COND, alt_pc=0x908)],
              [uop(0x10C, JUMP)],
              [uop(0x700), uop(0x704, RETURN), uop(0x800)]]
    result = fill(stream, 0x100)
    assert [(line.start_pc, line.exit, line.end, line.cycle) for line in result.lines] == [
        (0x100, 0x700, "branches", 2),
        (0x700, 0x800, "return", 2),
    ]


def test_jump_not_whole_instruction_is_rejected():
    with pytest.raises(ValueError):
        fill([[uop(0x100, eoi=False), uop(0x100, JUMP)]], 0x100)
    with pytest.raises(ValueError):
        fill([[uop(0x100, JUMP, eoi=False), uop(0x100)]], 0x100)


def test_kinds_six_and_seven_are_plain():
    stream = [[uop(0x100, 6), uop(0x104, 7), uop(0x108, RETURN), uop(0x10C)]]
    line = fill(stream, 0x100).lines[0]
    assert summary(line) == (0x100, 3, 0x10C, "return")
    assert line.branches == []


# Line ends

def test_third_branch_ends_line():
    program = Program()
    program.add(0x100, COND, target=0x400)
    program.add(0x104, COND, target=0x500)
    program.add(0x500, uops=2)
    program.add(0x504, COND, uops=2, target=0x600)
    program.add(0x508)
    path = {0x100: [False], 0x104: [True], 0x504: [False]}
    groups = retire_groups(execute(program, 0x100, path))

    result = fill(groups, 0x100)
    line = result.lines[0]
    assert summary(line) == (0x100, 6, 0x508, "branches")
    assert line.branches == [Branch(0, False, 0x400), Branch(1, True, 0x108),
                             Branch(5, False, 0x600)]
    assert line.exits() == [0x400, 0x108, 0x600, 0x508]


@pytest.mark.parametrize("kind, name, exit_pc", [
    (RETURN, "return", 0x300),
    (INDIRECT, "indirect", 0x300),
    (SERIAL, "serializing", 0x108),
])
def test_line_ender_is_last_slot(kind, name, exit_pc):
    program = Program()
    program.add(0x100)
    program.add(0x104, kind, uops=2, target=0x300 if kind != SERIAL else None)
    program.add(0x108)
    program.add(0x300)
    groups = retire_groups(execute(program, 0x100))

    line = fill(groups, 0x100).lines[0]
    assert summary(line) == (0x100, 3, exit_pc, name)
    assert line.slots[-1] == uop_value(0x104, 1)


def test_instruction_that_does_not_fit():
    program = Program()
    pc = program.block(0x100, 7, uops=2)
    assert pc == 0x11C
    program.add(0x11C, uops=3)
    program.add(0x120, RETURN, target=0x100)
    groups = retire_groups(execute(program, 0x100, limit=12), sizes=(8, 8, 1, 8))

    lines = fill(groups, 0x100).lines
    assert [summary(line) for line in lines[:2]] == [
        (0x100, 14, 0x11C, "full"),
        (0x11C, 4, 0x100, "return"),
    ]
    assert [line.cycle for line in lines[:2]] == [2, 3]


def test_line_ends_only_at_instruction_boundary():
    program = Program()
    program.block(0x100, 6, uops=3)
    program.add(0x118, RETURN, target=0x100)
    groups = retire_groups(execute(program, 0x100, limit=7))

    line = fill(groups, 0x100).lines[0]
    assert summary(line) == (0x100, 15, 0x114, "full")


def test_oversize_instruction_is_dropped():
    program = Program()
    program.block(0x100, 2)
    program.add(0x108, uops=SLOTS + 1)
    program.add(0x10C)
    program.add(0x110, RETURN, target=0x900)
    program.add(0x900)
    groups = retire_groups(execute(program, 0x100), sizes=(8, 8, 3, 8))

    result = fill(groups, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x108, "full"),
        (0x10C, 2, 0x900, "return"),
    ]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x108, "oversize")]


def test_instruction_of_exactly_slots_fits():
    program = Program()
    program.add(0x100)
    program.add(0x104, uops=SLOTS)
    program.block(0x108, 2)
    groups = retire_groups(execute(program, 0x100))

    result = fill(groups, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x104, "full"),
        (0x104, SLOTS, 0x108, "full"),
    ]
    assert result.lines[1].slots == values(0x104, SLOTS)
    assert result.dropped == []
    assert result.partial.start_pc == 0x108


def test_oversize_at_start_and_empty_line():
    program = Program()
    program.add(0x104, JUMP, target=0x108)
    program.add(0x108, uops=SLOTS + 1)
    program.add(0x10C, RETURN, target=0x900)
    program.add(0x900)

    groups = retire_groups(execute(program, 0x108), sizes=(8, 8, 1, 8))
    result = fill(groups, 0x108)
    assert [summary(line) for line in result.lines] == [(0x10C, 1, 0x900, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x108, "oversize")]

    # The group of the micro-op past the slots holds a line end, so its rest is dropped
    groups = retire_groups(execute(program, 0x108))
    result = fill(groups, 0x108)
    assert result.lines == []
    assert result.resyncs == [(2, 0x10C)]

    groups = retire_groups(execute(program, 0x104), sizes=(1, 8, 8, 1, 8))
    result = fill(groups, 0x104)
    assert [summary(line) for line in result.lines] == [(0x10C, 1, 0x900, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x104, "no slots"), (0x108, "oversize")]


# One line end per retire group

def test_second_return_in_group_drops_rest():
    program = Program()
    program.add(0x100, RETURN, target=0x200)
    program.add(0x200)
    program.add(0x204, RETURN, target=0x100)
    groups = retire_groups(execute(program, 0x100, limit=32))

    result = fill(groups, 0x100, write_cycles=1)
    assert [(line.start_pc, line.length, line.exit) for line in result.lines[:4]] == [
        (0x100, 1, 0x200),
        (0x200, 2, 0x100),
        (0x100, 1, 0x200),
        (0x200, 2, 0x100),
    ]
    assert result.resyncs[:4] == [(0, 0x200), (1, 0x100), (2, 0x200), (3, 0x100)]
    assert result.dropped == []


def test_three_branches_in_rest_drop_rest():
    stream = [[uop(0x100, RETURN),
               uop(0x200, COND, alt_pc=0x300),
               uop(0x204, COND, alt_pc=0x300),
               uop(0x208, COND, alt_pc=0x300),
               uop(0x20C)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [(0x100, 1, 0x200, "return")]
    assert result.resyncs == [(0, 0x200)]
    assert result.partial is None


def test_rest_without_line_end_starts_next_line():
    stream = [[uop(0x100, RETURN),
               uop(0x200, COND, alt_pc=0x300),
               uop(0x204, COND, alt_pc=0x300),
               uop(0x208)],
              [uop(0x20C, RETURN), uop(0x500)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 4, 0x500, "return"),
    ]
    assert result.resyncs == []


def test_dropped_rest_is_not_searched():
    stream = [[uop(0x100 + 4 * number) for number in range(8)],
              [uop(0x120 + 4 * number) for number in range(6)],
              [uop(0x300, eoi=False, number=0), uop(0x300, eoi=False, number=1),
               uop(0x300, number=2), uop(0x304, RETURN),
               uop(0x300, eoi=False, number=0), uop(0x300, eoi=False, number=1),
               uop(0x300, number=2), uop(0x304, RETURN)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [(0x100, 14, 0x300, "full")]
    assert result.resyncs == [(2, 0x300)]
    assert (result.pending, result.partial) == (None, None)


def test_large_instruction_after_line_end_in_group():
    big = [uop(0x208, eoi=number == 14, number=number) for number in range(15)]
    stream = [[uop(0x100, RETURN), uop(0x200), uop(0x204)] + big[:5],
              big[5:13],
              big[13:] + [uop(0x20C), uop(0x210, RETURN), uop(0x300)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 2, 0x208, "full"),
    ]
    assert result.resyncs == [(2, 0x208)]

    # Finished one group before the return, the rest starts the next line
    stream = [stream[0], big[5:13], big[13:], [uop(0x20C), uop(0x210, RETURN), uop(0x300)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 2, 0x208, "full"),
        (0x208, 16, 0x210, "full"),
    ]
    assert [line.cycle for line in result.lines] == [0, 2, 3]
    assert result.resyncs == [(3, 0x210)]


def test_jump_in_rest_drops_rest():
    stream = [[uop(0x100, RETURN), uop(0x200), uop(0x204, JUMP), uop(0x300),
               uop(0x304)],
              [uop(0x200), uop(0x204, JUMP)],
              [uop(0x300)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 1, 0x300, "jump"),
    ]
    assert result.resyncs == [(0, 0x200)]


def test_rest_is_checked_past_jumps():
    stream = [[uop(0x100, RETURN), uop(0x180, JUMP), uop(0x1C0, JUMP),
               uop(0x200), uop(0x204)],
              [uop(0x208, RETURN), uop(0x300)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 3, 0x300, "return"),
    ]
    assert result.resyncs == []

    # Separate two line ends by a jump only
    stream = [[uop(0x100, RETURN), uop(0x180, JUMP), uop(0x200, RETURN),
               uop(0x300)],
              [uop(0x200, RETURN), uop(0x300)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "return"),
        (0x200, 1, 0x300, "return"),
    ]
    assert result.resyncs == [(0, 0x200)]


def test_jump_ended_line_with_line_end_in_rest():
    stream = [[uop(0x100), uop(0x104, JUMP), uop(0x200), uop(0x204, INDIRECT),
               uop(0x300)],
              [uop(0x200), uop(0x204, INDIRECT)],
              [uop(0x300)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 1, 0x200, "jump"),
        (0x200, 2, 0x300, "indirect"),
    ]
    assert result.resyncs == [(0, 0x200)]


def test_line_end_at_group_edge_waits_for_exit():
    stream = [[uop(0x100), uop(0x104, RETURN)], [], [uop(0x200), uop(0x204, RETURN)]]
    result = fill(stream, 0x100)
    assert [(line.start_pc, line.exit, line.cycle) for line in result.lines] == [
        (0x100, 0x200, 2)]
    assert result.pending.start_pc == 0x200


@pytest.mark.parametrize("release", RELEASES)
def test_line_ended_by_last_uop_of_group_leaves_no_rest(release):
    stream = [[uop(0x100), uop(0x104, RETURN)],
              [uop(0x108), uop(0x10C, RETURN), uop(0x110)],
              [uop(0x114), uop(0x118, RETURN)]]
    result = fill(stream, 0x100, release=release)

    # The return in the finishing group starts no rest check for the line before it
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x108, "return"),
        (0x108, 2, 0x110, "return"),
    ]
    assert [line.cycle for line in result.lines] == [1, 1]
    assert (result.resyncs, result.dropped) == ([], [])
    assert result.pending.start_pc == 0x110
    assert result.partial is None


# Open instruction in the rest of a group

@pytest.mark.parametrize("release", RELEASES)
@pytest.mark.parametrize("kind", [RETURN, INDIRECT, SERIAL])
def test_line_ender_of_open_instruction_drops_rest(kind, release):
    stream = [[uop(0x100), uop(0x104, RETURN), uop(0x108),
               uop(0x10C, eoi=False, number=0), uop(0x10C, kind, eoi=False, number=1)],
              [uop(0x10C, number=2), uop(0x110, RETURN)],
              [uop(0x200)]]
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [(0x100, 2, 0x108, "return")]
    assert result.resyncs == [(0, 0x108)]
    assert (result.pending, result.partial) == (None, None)


@pytest.mark.parametrize("release", RELEASES)
def test_third_branch_inside_open_instruction_drops_rest(release):
    stream = [[uop(0x100), uop(0x104, RETURN),
               uop(0x108, COND, alt_pc=0x900), uop(0x10C, COND, alt_pc=0x900),
               uop(0x110, eoi=False, number=0), uop(0x110, COND, eoi=False, alt_pc=0x900, number=1)],
              [uop(0x110, number=2), uop(0x114, RETURN)],
              [uop(0x200)]]
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [(0x100, 2, 0x108, "return")]
    assert result.resyncs == [(0, 0x108)]

    # Two branches up to the group end leave the rest to the next line
    stream[0][2] = uop(0x108)
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x108, "return"),
        (0x108, 6, 0x200, "return"),
    ]
    assert result.resyncs == []


@pytest.mark.parametrize("release", RELEASES)
def test_open_instruction_after_oversize_drops_rest(release):
    big = [uop(0x108, eoi=number == SLOTS, number=number) for number in range(SLOTS + 1)]
    stream = [[uop(0x100), uop(0x104)] + big[:6], big[6:14],
              big[14:] + [uop(0x10C), uop(0x110, eoi=False, number=0),
                          uop(0x110, RETURN, eoi=False, number=1)],
              [uop(0x110, number=2), uop(0x114, RETURN)],
              [uop(0x200)]]
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [(0x100, 2, 0x108, "full")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x108, "oversize")]
    assert result.resyncs == [(2, 0x10C)]

    # The same rest with its return one group later starts the next line
    stream[2:4] = [big[14:] + [uop(0x10C), uop(0x110, eoi=False, number=0)],
                   [uop(0x110, eoi=False, number=1), uop(0x110, RETURN, number=2)]]
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x108, "full"),
        (0x10C, 4, 0x200, "return"),
    ]
    assert result.resyncs == []


@pytest.mark.parametrize("release", RELEASES)
def test_open_instruction_after_spanning_instruction_drops_rest(release):
    spanning = [uop(0x140, COND, eoi=False, alt_pc=0x900, number=0),
                uop(0x140, eoi=False, number=1), uop(0x140, eoi=False, number=2)]
    stream = [[uop(0x100 + 4 * k) for k in range(8)],
              [uop(0x120 + 4 * k) for k in range(5)] + spanning,
              [uop(0x140, number=3), uop(0x144, COND, alt_pc=0x900),
               uop(0x148, eoi=False, number=0), uop(0x148, COND, eoi=False, alt_pc=0x900, number=1)],
              [uop(0x148, number=2), uop(0x14C, RETURN)],
              [uop(0x200)]]

    # The rest begins at the spanning instruction, whose branch is in the group before
    result = fill(stream, 0x100, release=release)
    assert [summary(line) for line in result.lines] == [(0x100, 13, 0x140, "full")]
    assert result.resyncs == [(2, 0x140)]

# Redirects and halts

def test_redirect_drops_partial_line():
    stream = [[uop(0x100), uop(0x104, RETURN), uop(0x200), uop(0x204)],
              Redirect(0x500),
              [uop(0x208), uop(0x500), uop(0x504, RETURN), uop(0x600)]]
    result = fill(stream, 0x100, release="2.1")
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x200, "return"),
        (0x500, 2, 0x600, "return"),
    ]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x200, "redirect")]


def test_redirect_drops_line_without_exit():
    stream = [[uop(0x100), uop(0x104, RETURN)], Redirect(0x100), [uop(0x200)]]
    result = fill(stream, 0x100, release="2.1")
    assert result.lines == []
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x100, "redirect")]


def test_halt_stops_building():
    stream = [[uop(0x100), uop(0x104)], Halt(), [uop(0x108, RETURN), uop(0x100)],
              [uop(0x104, RETURN), uop(0x108)]]
    result = fill(stream, 0x100)
    assert result.lines == []
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x100, "halt")]


# Line buffers

def return_chain(count):
    return [[uop(0x1000 + 4 * number, RETURN)] for number in range(count)]


@pytest.mark.parametrize("write_cycles, kept", [
    (4, [0, 1, 4, 8, 12]),
    (2, [0, 1, 2, 4, 6, 8, 10, 12]),
    (1, list(range(13))),
])
def test_buffer_drop_rule(write_cycles, kept):
    result = fill(return_chain(14), 0x1000, write_cycles=write_cycles)
    assert [(line.start_pc - 0x1000) // 4 for line in result.lines] == kept
    dropped = [number for number in range(13) if number not in kept]
    assert [((line.start_pc - 0x1000) // 4, reason) for line, reason in result.dropped] == [
        (number, "buffers full") for number in dropped]
    assert [line.cycle for line in result.lines] == [number + 1 for number in kept]


def one_line_loop(slots=SLOTS, iterations=6):
    program = Program()
    top = 0x1000
    branch_pc = program.block(top, slots - 1)
    program.add(branch_pc, COND, target=top)
    path = {branch_pc: [True] * (iterations - 1) + [False]}
    return program, top, branch_pc, execute(program, top, path, limit=slots * iterations)


def test_full_rate_lines_keep_up():
    program, top, branch_pc, retired = one_line_loop()
    result = fill(retire_groups(retired), top)
    assert [line.cycle for line in result.lines] == [2, 4, 6, 8, 10]
    assert result.dropped == []


def test_slow_write_overruns_buffers():
    program, top, branch_pc, retired = one_line_loop()
    result = fill(retire_groups(retired), top, write_cycles=4)
    assert [line.cycle for line in result.lines] == [2, 4, 6, 10]
    assert [(line.cycle, reason) for line, reason in result.dropped] == [
        (8, "buffers full")]


def carried_chain():
    # Lines split before instructions that do not fit, the last one spanning three groups
    sizes = [1] * 7 + [3, 2, 2, 2, 8, 4, 2, 1, 4, 4, 4, 4, 4, 4, 4, 2, 2, 1, 0, 3, 2, 1, 13, 3, 4]
    uops = []
    pc = 0x4BC38
    for count in sizes:
        if count == 0:
            uops.append(uop(pc, JUMP))
            pc = 0x4BCAC
            continue
        uops += [uop(pc, eoi=number == count - 1, number=number) for number in range(count)]
        pc += 4
    return retire_groups(uops[:88])


@pytest.mark.parametrize("slots", [16, 12])
@pytest.mark.parametrize("release", RELEASES)
def test_carried_line_keeps_its_own_micro_ops(release, slots):
    stream = carried_chain() + [[] for _ in range(20)]
    assert len(stream[0]) == 8 and stream[0][7].pc == 0x4BC54 and len(stream) == 31
    result = fill(stream, 0x4BC54, slots=slots, release=release)
    if slots == 16:
        assert [(line.start_pc, line.length) for line in result.finished()] == [
            (0x4BC54, 9), (0x4BC64, 15), (0x4BC74, 16), (0x4BC84, 16), (0x4BC98, 1),
            (0x4BCAC, 6), (0x4BCB8, 16)]
        assert [line.cycle for line in result.finished()][-2:] == [10, 10]

    # Check every finished line against the micro-ops retired from its start PC
    retired = [item for group in stream for item in group]
    for line in result.finished():
        start = next(number for number, item in enumerate(retired)
                     if item.pc == line.start_pc and item.value == uop_value(line.start_pc, 0))
        own = [item.value for item in retired[start:] if item.kind != JUMP][:line.length]
        assert line.slots == own, hex(line.start_pc)

    # Deliver the line at 0x4BCB8 whole, or miss it
    cache = LoopCache()
    replay(cache, result)
    found = cache.lookup(0x4BCB8, 0)
    if found.hit:
        assert found.line.slots[:13] == values(0x4BCB8, 13)
        assert 0x4BCC0 not in [value & PC_MASK for value in found.line.slots]


@pytest.mark.parametrize("release", RELEASES)
def test_line_after_split_line_finished_by_same_group_is_written(release):
    big = [uop(0x100, eoi=number == 11, number=number) for number in range(12)]
    wide = [uop(0x104, eoi=number == 7, number=number) for number in range(8)]
    tail = [uop(0x108, eoi=number == 2, number=number) for number in range(3)]
    stream = [big[:8], big[8:] + wide[:4], wide[4:], tail + [uop(0x10C, JUMP)],
              [uop(0x200), uop(0x204), uop(0x208, RETURN), uop(0x20C)], []]
    result = fill(stream, 0x100, release=release)

    # Finish the carried line at 0x104 and the whole line at 0x200 with group 4
    assert [summary(line) for line in result.lines] == [
        (0x100, 12, 0x104, "full"), (0x104, 11, 0x200, "jump"), (0x200, 3, 0x20C, "return")]
    assert [line.cycle for line in result.lines] == [2, 4, 4]
    assert result.dropped == [] and result.drops == 0


# Armed fill after a takeover

def test_takeover_while_waiting_keeps_armed_pc():
    stream = [[uop(0x100), uop(0x104)],
              Takeover(),
              [uop(0x108)],
              [uop(0x3000), uop(0x3004, RETURN)],
              [uop(0x3100), uop(0x3104, RETURN)],
              [uop(0x3200)]]
    result = fill(stream, 0x3000)
    assert [summary(line) for line in result.lines] == [(0x3000, 2, 0x3100, "return")]
    assert (result.pending, result.partial, result.dropped) == (None, None, [])

    # Disable fill instead, which ends the armed state
    stream[1] = Halt()
    assert fill(stream, 0x3000).lines == []


def test_takeover_while_building_completes_armed_line():
    stream = [[uop(0x3000), uop(0x3004)],
              Takeover(),
              [uop(0x3008, RETURN), uop(0x3100)],
              [uop(0x3104, RETURN), uop(0x3200)]]
    result = fill(stream, 0x3000, release="2.1")
    assert [summary(line) for line in result.lines] == [(0x3000, 3, 0x3100, "return")]
    assert (result.pending, result.partial, result.dropped) == (None, None, [])


def test_takeover_waits_for_armed_exit():
    stream = [[uop(0x3000), uop(0x3004, RETURN)],
              Takeover(),
              [],
              [uop(0x3100), uop(0x3104, RETURN)],
              [uop(0x3200)]]
    result = fill(stream, 0x3000)
    assert [(line.start_pc, line.exit, line.cycle) for line in result.lines] == [
        (0x3000, 0x3100, 2)]
    assert result.partial is None


def test_takeover_drops_later_line():
    stream = [[uop(0x3000), uop(0x3004, RETURN), uop(0x3100)],
              Takeover(),
              [uop(0x3104, RETURN), uop(0x3200)]]
    result = fill(stream, 0x3000, release="2.1")
    assert [summary(line) for line in result.lines] == [(0x3000, 2, 0x3100, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x3100, "takeover")]


def test_armed_line_dropped_as_oversize_stops_fill():
    big = [uop(0x3000, eoi=number == SLOTS, number=number) for number in range(SLOTS + 1)]
    stream = [Takeover(), big[:8], big[8:16],
              big[16:] + [uop(0x3004, RETURN), uop(0x3100)], [uop(0x3104, RETURN)]]
    result = fill(stream, 0x3000)
    assert result.lines == []
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x3000, "oversize")]
    assert result.partial is None


@pytest.mark.parametrize("release", RELEASES)
def test_start_pc_at_jump_ends_armed_state(release):
    group = [uop(0x100, JUMP), uop(0x200), uop(0x204, RETURN), uop(0x208)]
    edge = own_edge(release)
    stream = [Miss(0x100), Takeover()] + edge + [group]
    result = fill(stream, None, release=release)

    # The line at the jump holds no slot, so the running lookup leaves nothing to build
    assert (result.lines, result.pending, result.partial) == ([], None, None)
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x100, "no slots")]
    assert result.drops == 0

    # Miss the jump again, which is a new start PC once the armed state has ended
    result = fill(stream + [Miss(0x100)] + edge + [group, [uop(0x20C, RETURN)], [uop(0x300)]],
                  None, release=release)
    assert [summary(line) for line in result.lines] == [
        (0x200, 2, 0x208, "return"),
        (0x208, 2, 0x300, "return"),
    ]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x100, "no slots"), (0x100, "no slots")]
    assert result.drops == 0


def test_miss_of_armed_pc_changes_nothing():
    head = [[uop(0x3000), uop(0x3004)]]
    tail = [[uop(0x3008, RETURN), uop(0x3100)], [uop(0x5000), uop(0x5004, RETURN)],
            [uop(0x5100)]]

    result = fill(head + [Miss(0x3000)] + tail, 0x3000, release="2.1")
    assert [summary(line) for line in result.lines] == [
        (0x3000, 3, 0x3100, "return"),
        (0x3100, 3, 0x5100, "return"),
    ]
    assert result.dropped == []

    # Miss another PC, which is latched and drops the partial line
    result = fill(head + [Miss(0x5000)] + tail, 0x3000, release="2.1")
    assert [summary(line) for line in result.lines] == [
        (0x5000, 2, 0x5100, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x3000, "redirect")]


def test_line_that_misses_every_pass_is_filled():
    top = [uop(0x4000 + 4 * number) for number in range(8)]
    body = [uop(0x5000 + 4 * number) for number in range(8)] + [uop(0x5020, RETURN)]

    # Miss at 0x5000 on each pass while 0x5000 is still retiring
    stream = [top, body[:4], Takeover(), body[4:8], Miss(0x5000), body[8:],
              top, body[:4], Takeover(), body[4:8], Miss(0x5000), body[8:], top]
    result = fill(stream, 0x5000)
    assert [summary(line) for line in result.lines] == [
        (0x5000, 9, 0x4000, "return")]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x4000, "takeover")]

    # Treat the miss as a new start PC, which drops the line on every pass
    stream = [Redirect(0x5000) if isinstance(item, Miss) else item for item in stream]
    result = fill(stream, 0x5000)
    assert all(line.start_pc != 0x5000 for line in result.lines)


def test_redirect_replaces_and_invalidate_rearms():
    stream = [[uop(0x100)], Takeover(), Redirect(0x6000),
              [uop(0x3000), uop(0x3004, RETURN), uop(0x6000), uop(0x6004, RETURN)],
              [uop(0x6100), uop(0x6104, RETURN)], [uop(0x6200)]]
    result = fill(stream, 0x3000, release="2.1")
    assert [summary(line) for line in result.lines] == [
        (0x6000, 2, 0x6100, "return"),
        (0x6100, 2, 0x6200, "return"),
    ]

    # Invalidate while running, after which fill is armed for its start PC again
    stream = [[uop(0x100)], Takeover(), InvalidateAll(walk=2), [], [],
              [uop(0x3000), uop(0x3004, RETURN)], [uop(0x3100), uop(0x3104, RETURN)],
              [uop(0x3200)]]
    assert [summary(line) for line in fill(stream, 0x3000, release="2.1").lines] == [
        (0x3000, 2, 0x3100, "return"),
    ]


def five_branches_to_jump(pc):
    # The line at pc holds the fifth branch of its group and ends with the group
    return [uop(0x1000, COND, alt_pc=0x900), uop(0x1004, COND, alt_pc=0x900),
            uop(0x1008, COND, alt_pc=0x900), uop(0x100C, COND, alt_pc=0x900),
            uop(pc, COND, alt_pc=0x900), uop(pc + 4, JUMP)]


@pytest.mark.parametrize("release", RELEASES)
def test_miss_of_armed_pc_before_dropped_line_finishes(release):
    edge = own_edge(release)
    stream = [Redirect(0x2000), Takeover()] + edge + [five_branches_to_jump(0x2000), Miss(0x2000)]
    stream += edge + [[uop(0x3000), uop(0x3004), uop(0x3008, RETURN)],
                      [uop(0x4000), uop(0x4004, RETURN)], [uop(0x5000)]]

    # The armed line is dropped at its finish, and the stopped unit goes on at its exit
    result = fill(stream, None, release=release)
    assert [summary(line) for line in result.lines] == [
        (0x3000, 3, 0x4000, "return"),
        (0x4000, 2, 0x5000, "return"),
    ]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x2000, "branch ring")]

    # A miss of another PC latches it and drops the line that waits for its exit
    stream[stream.index(Miss(0x2000))] = Miss(0x2800)
    result = fill(stream, None, release=release)
    assert result.lines == []
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x2000, "redirect")]


@pytest.mark.parametrize("release, lines", [
    ("2.0", []),
    ("2.1", [(0x30, 3, 0x40, "return")]),
])
def test_oversize_armed_line_is_dropped_past_the_slots(release, lines):
    big = [uop(0x28, eoi=number == SLOTS + 3, number=number) for number in range(SLOTS + 4)]
    stream = [Redirect(0x28), Takeover(), big[:8], big[8:16], Miss(0x28),
              big[16:] + [uop(0x30), uop(0x34)], [uop(0x38, RETURN), uop(0x40)]]

    # Release 2.1 keeps the unit armed until the first micro-op past the slots
    result = fill(stream, None, release=release)
    assert [summary(line) for line in result.lines] == lines
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x28, "oversize")]


# Group at the edge of a redirect, miss or takeover

def edge_loop():
    # A is a plain micro-op, a two micro-op instruction and a jump to B, B two micro-ops and a jump to A
    a = [uop(0xA00), uop(0xA04, eoi=False, number=0), uop(0xA04, number=1), uop(0xA08, JUMP)]
    b = [uop(0xB00, eoi=False, number=0), uop(0xB00, number=1), uop(0xB04, JUMP)]
    return a, b


def redirect_at_group(target):
    a, b = edge_loop()
    stream = [Redirect(0xA00), []]
    for item in a + b + a[:1]:
        stream += [[item]] + [[] for _ in range(14)]
    stream += [Redirect(0xA00), Takeover()] + [[] for _ in range(10)]
    stream += [Redirect(target), Takeover(), a + b[:2]] + [[] for _ in range(60)]
    return stream


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_redirect_edge_finishes_armed_line(release):
    result = fill(redirect_at_group(0xA00), None, release=release)

    # Build A and B one micro-op at a time, then A again from the group at the redirect
    assert [summary(line) for line in result.lines] == [
        (0xA00, 3, 0xB00, "jump"), (0xB00, 2, 0xA00, "jump"), (0xA00, 3, 0xB00, "jump")]
    assert result.lines[2].cycle == result.lines[2].opened


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_redirect_edge_before_new_start_pc(release):
    result = fill(redirect_at_group(0xB00), None, release=release)
    lines = [summary(line) for line in result.lines]
    if release == "2.2":
        # Finish the armed line of A first, then wait for B from the next group
        assert lines[2:] == [(0xA00, 3, 0xB00, "jump")]
        assert result.partial is None
    else:
        # Seek B in the group at the redirect, so A is not built again
        assert lines[2:] == []
        assert result.partial.start_pc == 0xB00


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_redirect_edge_finishes_waiting_line(release):
    stream = [[uop(0x100), uop(0x104, RETURN)], Redirect(0x300),
              [uop(0x200), uop(0x300), uop(0x304, RETURN)], [uop(0x400)],
              [uop(0x300), uop(0x304, RETURN)], [uop(0x500)]]
    result = fill(stream, 0x100, release=release)
    lines = [summary(line) for line in result.lines]
    dropped = [(line.start_pc, reason) for line, reason in result.dropped]
    if release == "2.2":
        # Finish the line at 0x100 and seek 0x300 from the next group on
        assert lines == [(0x100, 2, 0x200, "return"), (0x300, 2, 0x500, "return")]
        assert dropped == [(0x200, "redirect")]
    else:
        assert lines == [(0x300, 2, 0x400, "return"), (0x400, 3, 0x500, "return")]
        assert dropped == [(0x100, "redirect")]


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_miss_edge_finishes_armed_line(release):
    stream = [Redirect(0xA00), Takeover(), [], [uop(0xA00), uop(0xA04, RETURN)],
              Miss(0xC00), [uop(0xC00), uop(0xC04, RETURN)], [uop(0xD00)],
              [uop(0xC00), uop(0xC04, RETURN)], [uop(0xE00)]]
    result = fill(stream, None, release=release)
    lines = [summary(line) for line in result.lines]
    if release == "2.2":
        # Write A's line, then build C from its next pass
        assert lines == [(0xA00, 2, 0xC00, "return"), (0xC00, 2, 0xE00, "return")]
        assert result.dropped == []
    else:
        assert lines == [(0xC00, 2, 0xD00, "return"), (0xD00, 3, 0xE00, "return")]
        assert [(line.start_pc, reason) for line, reason in result.dropped] == [
            (0xA00, "redirect")]


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_miss_edge_ends_armed_line_and_seeks_again(release):
    stream = [Redirect(0x100), Takeover(), [], [uop(0x100)], Miss(0x100),
              [uop(0x104, RETURN), uop(0x200)], [uop(0x300)],
              [uop(0x100), uop(0x104, RETURN)], [uop(0x200)]]
    result = fill(stream, None, release=release)
    lines = [summary(line) for line in result.lines]
    if release == "2.2":
        # End the armed line with the lookup running, then seek its PC again once stopped
        assert lines == [(0x100, 2, 0x200, "return"), (0x100, 2, 0x200, "return")]
    else:
        assert lines == [(0x100, 2, 0x200, "return"), (0x200, 4, 0x200, "return")]


@pytest.mark.parametrize("release", RELEASES)
def test_miss_of_armed_pc_is_judged_before_its_group(release):
    stream = [[uop(0x3000), uop(0x3004, RETURN)], Miss(0x3000),
              [uop(0x3100), uop(0x3104, RETURN)], [uop(0x3200)]]
    result = fill(stream, 0x3000, release=release)

    # The group at the miss ends the armed state, yet the miss of its PC is still ignored
    assert [summary(line) for line in result.lines] == [
        (0x3000, 2, 0x3100, "return"), (0x3100, 2, 0x3200, "return")]
    assert result.dropped == []


@pytest.mark.parametrize("release", RELEASES)
def test_group_at_takeover_edge_is_built_first(release):
    stream = [[uop(0x3000), uop(0x3004, RETURN), uop(0x3100)],
              Takeover(),
              [uop(0x3104, RETURN), uop(0x3200)]]
    result = fill(stream, 0x3000, release=release)
    lines = [summary(line) for line in result.lines]
    dropped = [(line.start_pc, reason) for line, reason in result.dropped]
    if release == "2.2":
        # Finish the line at 0x3100 with the group before the lookup starts
        assert lines == [(0x3000, 2, 0x3100, "return"), (0x3100, 2, 0x3200, "return")]
        assert dropped == [(0x3200, "takeover")]
    else:
        assert lines == [(0x3000, 2, 0x3100, "return")]
        assert dropped == [(0x3100, "takeover")]


# Invalidate-all and fill

def test_invalidate_all_drops_buffers_and_walks():
    walk = [[] for _ in range(33)]
    walk[6] = [uop(0x1000, RETURN)]
    stream = (return_chain(3) + [[uop(0x2000)]] + [InvalidateAll()] + walk
              + [[uop(0x1010, RETURN)], [uop(0x1000, RETURN)],
                 [uop(0x1004, RETURN)], [uop(0x1008)]])
    result = fill(stream, 0x1000)

    # Complete the write in progress, drop the buffered and partial lines
    assert [(line.start_pc, line.cycle) for line in result.lines] == [
        (0x1000, 1), (0x1004, 2), (0x1000, 39), (0x1004, 40)]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x1008, "invalidate"), (0x2000, "invalidate")]
    assert result.purges == [Purge(cycle=4, walk_start=5, ack=37, written=2)]

    # Check that no line built before the acknowledge stays valid
    cache = LoopCache()
    replay(cache, result)
    valid = [entry.line for entries in cache.sets for entry in entries if entry.valid]
    assert sorted((line.start_pc, line.cycle) for line in valid) == [
        (0x1000, 39), (0x1004, 40)]
    assert cache.counters["fills"] == 4


def test_invalidate_all_with_no_write_in_progress():
    stream = [[uop(0x1000)], InvalidateAll(walk=4), [uop(0x1004)], [], [], [],
              [uop(0x1004, RETURN)], [uop(0x1000)], [uop(0x1004, RETURN)],
              [uop(0x2000)]]
    result = fill(stream, 0x1000)
    assert result.purges == [Purge(cycle=1, walk_start=1, ack=5, written=0)]
    assert [(line.start_pc, line.length, line.exit) for line in result.lines] == [
        (0x1000, 2, 0x2000)]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x1000, "invalidate")]


@pytest.mark.parametrize("release, restart", [("2.0", 0x200), ("2.1", 0x100)])
def test_restart_after_invalidate_all_with_resync(release, restart):
    stream = [Miss(0x100),
              [uop(0x100, RETURN), uop(0x200), uop(0x204, RETURN), uop(0x300)],
              InvalidateAll(walk=2), [], [], [], [],
              [uop(0x200), uop(0x204, RETURN)], [uop(0x100, RETURN)], [uop(0x400)]]
    result = fill(stream, None, release=release)
    assert result.resyncs == [(0, 0x200)]
    assert result.purges == [Purge(cycle=1, walk_start=2, ack=4, written=1)]

    # Release 2.0 waits for the resync PC after the walk, release 2.1 for the latched one
    after = [summary(line) for line in result.lines if line.cycle > 4]
    if restart == 0x200:
        assert after == [(0x200, 2, 0x100, "return"), (0x100, 1, 0x400, "return")]
    else:
        assert after == [(0x100, 1, 0x400, "return")]


@pytest.mark.parametrize("release", RELEASES)
def test_purge_holds_until_acknowledge_falls(release):
    loop = [uop(0x1000), uop(0x1004, RETURN)]

    # Stop retiring 10 cycles after the walk, before the handshake is over
    stream = [loop, [], [], [], InvalidateAll(walk=8, handshake=12)]
    stream += [loop if cycle % 4 == 0 else [] for cycle in range(18)]
    stream += [[] for _ in range(20)]
    result = fill(stream, 0x1000, release=release)
    end = 24 if release == "2.2" else 12
    assert result.purges == [Purge(cycle=4, walk_start=4, ack=12, written=0, end=end)]

    # Look the loop up after the handshake
    cache = LoopCache()
    replay(cache, result)
    found = cache.lookup(0x1000, 0)
    print(f"release {release}: lines {[line.opened for line in result.lines]}, hit {found.hit}")
    assert found.hit == (release != "2.2")
    assert all(line.opened >= end for line in result.lines)


def test_cancelled_write_keeps_the_handshake():
    stream = [[uop(0x1000, RETURN)], [uop(0x1004, RETURN)], InvalidateAll(walk=4, handshake=3),
              [], Redirect(0x1000)] + [[] for _ in range(5)]
    stream += [[uop(0x1000, RETURN)], [uop(0x1004, RETURN)]] * 2 + [[uop(0x1008)]]
    result = fill(stream, 0x1000, release="2.2")

    # Cancel the write probing at the command and drop groups up to the handshake's end
    assert result.purges == [Purge(cycle=2, walk_start=3, ack=7, written=0, end=10)]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x1004, "invalidate"), (0x1000, "invalidate")]
    assert [(line.start_pc, line.opened) for line in result.lines] == [(0x1000, 10), (0x1004, 11)]


def test_unknown_release_is_rejected():
    with pytest.raises(ValueError):
        fill([], 0x100, release="1.1")


# Path match

def three_branch_line():
    return Line(0x100, values(0x100, 12),
                [Branch(2, True, 0xA00), Branch(6, False, 0xB00),
                 Branch(10, True, 0xC00)], 0xD00)


@pytest.mark.parametrize("taken, prefix, branch, next_pc, count", [
    (0b101, 12, None, 0xD00, 3),
    (0b100, 3, 0, 0xA00, 1),
    (0b010, 3, 0, 0xA00, 1),
    (0b111, 7, 1, 0xB00, 2),
    (0b001, 11, 2, 0xC00, 3),
])
def test_prefix_match_at_each_branch(taken, prefix, branch, next_pc, count):
    cache = LoopCache(threshold=3)
    cache.write(three_branch_line())
    result = cache.lookup(0x100, taken)
    assert (result.hit, result.prefix, result.branch, result.next_pc,
            result.upd_count) == (True, prefix, branch, next_pc, count)
    assert result.mismatch == (branch is not None)
    assert all(packet.mismatch == result.mismatch for packet in result.packets)


@pytest.mark.parametrize("count", range(4))
def test_update_count(count):
    branches = [Branch(3 * k, True, 0xA00 + k) for k in range(count)]
    line = Line(0x100, values(0x100, 12), branches, 0xD00)
    assert match_prefix(line, 0b111)[1] is None

    cache = LoopCache(threshold=3)
    cache.write(line)
    result = cache.lookup(0x100, 0b111)
    assert (result.upd_count, result.prefix, result.next_pc) == (count, 12, 0xD00)

    for k in range(count):
        result = cache.lookup(0x100, 0b111 ^ (1 << k))
        assert (result.upd_count, result.branch, result.prefix, result.next_pc) == (
            k + 1, k, 3 * k + 1, 0xA00 + k)


def test_predicted_directions_as_list():
    line = three_branch_line()
    assert match_prefix(line, [True, False, True]) == (12, None, 0xD00)
    assert match_prefix(line, [True, True]) == (7, 1, 0xB00)


# Packets

@pytest.mark.parametrize("taken, prefix, valids", [
    (0b001, 1, [0x01]),
    (0b010, 8, [0xFF]),
    (0b100, 9, [0xFF, 0x01]),
    (0b000, 16, [0xFF, 0xFF]),
])
def test_packets(taken, prefix, valids):
    line = Line(0x100, values(0x100, 16),
                [Branch(0, False, 0xA00), Branch(7, False, 0xB00),
                 Branch(8, False, 0xC00)], 0xD00)
    cache = LoopCache(threshold=3)
    cache.write(line)
    result = cache.lookup(0x100, taken)
    assert result.prefix == prefix

    packets = result.packets
    assert [packet.valid for packet in packets] == valids
    assert [packet.first for packet in packets] == [True] + [False] * (len(valids) - 1)
    assert [packet.last for packet in packets] == [False] * (len(valids) - 1) + [True]
    assert {packet.pc for packet in packets} == {0x100}
    assert {packet.next_pc for packet in packets} == {result.next_pc}
    assert not any(packet.miss for packet in packets)

    delivered = [value for packet in packets for value in packet.uops if value is not None]
    assert delivered == line.slots[:prefix]
    for number, packet in enumerate(packets):
        for lane in range(LANES):
            slot = LANES * number + lane
            expected = line.slots[slot] if slot < prefix else None
            assert packet.uops[lane] == expected
        assert packet.uop_bus() & ((1 << 64) - 1) == line.slots[LANES * number]


# Replacement

def test_lowest_invalid_way_first():
    cache = LoopCache()
    pcs = same_set_pcs(4)
    assert [cache.write(Line(pc, [1], [], 0)) for pc in pcs] == [0, 1, 2, 3]

    cache.sets[0][1].valid = False
    assert cache.write(Line(pc_from(9, 0), [1], [], 0)) == 1


def test_plru_order():
    cache = LoopCache()
    for pc in same_set_pcs(4):
        cache.write(Line(pc, [1], [], 0))
    assert cache.trees[0] == 0b000

    newer = [pc_from(tag, 0) for tag in range(10, 14)]
    assert [cache.write(Line(pc, [1], [], 0)) for pc in newer] == [0, 2, 1, 3]


def test_plru_tree_bits():
    cache = LoopCache()
    expected = {0: 0b011, 1: 0b001, 2: 0b100, 3: 0b000}
    for way, tree in expected.items():
        cache.trees[5] = 0
        cache.touch(5, way)
        assert cache.trees[5] == tree
    for tree, way in [(0b000, 0), (0b010, 1), (0b001, 2), (0b101, 3), (0b110, 1)]:
        cache.trees[5] = tree
        assert cache.victim(5) == way


def test_lookup_hit_moves_plru():
    cache = LoopCache()
    pcs = same_set_pcs(4)
    for pc in pcs:
        cache.write(Line(pc, [1], [], 0))
    assert cache.victim(0) == 0
    cache.lookup(pcs[0], 0)
    assert cache.victim(0) == 2
    cache.lookup(pcs[2], None)
    assert cache.victim(0) == 1


def test_same_start_pc_reuses_way():
    cache = LoopCache()
    pcs = same_set_pcs(4)
    for pc in pcs:
        cache.write(Line(pc, [1], [], 0))
    assert cache.write(Line(pcs[2], [2, 3], [], 0x40)) == 2
    assert all(cache.probe(pc) for pc in pcs)
    assert cache.lookup(pcs[2], 0).prefix == 2


# Mismatch counts

@pytest.mark.parametrize("threshold", range(4))
def test_mismatch_threshold(threshold):
    cache = LoopCache(threshold)
    cache.write(Line(0x100, values(0x100, 4), [Branch(1, True, 0xA00)], 0xD00))

    invalidated_at = None
    for number in range(1, 9):
        result = cache.lookup(0x100, 0b000)
        if not result.hit:
            break
        assert result.mismatch
        if result.invalidated:
            invalidated_at = number
    expected = threshold + 1 if threshold < 3 else None
    assert invalidated_at == expected
    assert cache.probe(0x100) == (threshold == 3)
    if threshold == 3:
        assert cache.sets[set_index(0x100)][0].count == 3


def test_write_clears_mismatch_count():
    cache = LoopCache(threshold=2)
    line = Line(0x100, values(0x100, 4), [Branch(1, True, 0xA00)], 0xD00)
    cache.write(line)
    for _ in range(2):
        assert not cache.lookup(0x100, 0).invalidated
    cache.write(line)
    for _ in range(2):
        assert not cache.lookup(0x100, 0).invalidated
    assert cache.lookup(0x100, 0).invalidated
    assert not cache.probe(0x100)


# Miss, unanswered requests, counters

def test_miss():
    cache = LoopCache()
    result = cache.lookup(0x1234, 0)
    assert not result.hit
    assert result.next_pc == 0x1234
    [packet] = result.packets
    assert (packet.miss, packet.valid, packet.first, packet.last, packet.mismatch) == (
        True, 0, False, False, False)
    assert not cache.probe(0x1234)
    assert cache.counters["misses"] == 1


def test_unanswered_request():
    cache = LoopCache(threshold=0)
    cache.write(Line(0x100, values(0x100, 4), [Branch(1, True, 0xA00)], 0xD00))
    result = cache.lookup(0x100, None)
    assert (result.hit, result.answered, result.packets, result.upd_count) == (
        True, False, [], None)
    assert cache.probe(0x100)
    assert cache.counters == {"hits": 0, "misses": 0, "mismatches": 0, "fills": 1,
                              "drops": 0}

    answers = iter([None, None, 0b001])
    results = follow(cache, 0x100, lambda pc: next(answers), 3)
    assert [(result.pc, result.answered) for result in results] == [
        (0x100, False), (0x100, False), (0x100, True)]


def test_lookup_disabled_misses():
    cache = LoopCache(threshold=3)
    cache.write(three_branch_line())
    cache.lookup_enable = False
    result = cache.lookup(0x100, 0b101)
    assert (result.hit, result.next_pc) == (False, 0x100)
    assert [(packet.miss, packet.valid, packet.next_pc) for packet in result.packets] == [
        (True, 0, 0x100)]
    assert not cache.probe(0x100)
    assert cache.counters == {"hits": 0, "misses": 1, "mismatches": 0, "fills": 1,
                              "drops": 0}

    cache.lookup_enable = True
    assert cache.lookup(0x100, 0b101).hit


def test_counters_and_invalidate_all():
    cache = LoopCache(threshold=3)
    cache.write(three_branch_line())
    cache.lookup(0x100, 0b101)
    cache.lookup(0x100, 0b001)
    cache.lookup(0x200, 0)
    assert cache.probe(0x100)
    assert not cache.probe(0x200)
    assert cache.counters == {"hits": 2, "misses": 1, "mismatches": 1, "fills": 1,
                              "drops": 0}

    cache.invalidate_all()
    assert not cache.lookup(0x100, 0b101).hit
    assert cache.counters["misses"] == 2


# Loops and throughput

def test_one_line_loop():
    program, top, branch_pc, retired = one_line_loop()
    result = fill(retire_groups(retired), top)
    assert {summary(line) for line in result.lines} == {(top, SLOTS, top, "full")}
    line = result.lines[0]
    assert line.branches == [Branch(SLOTS - 1, True, branch_pc + 4)]

    cache = LoopCache()
    ways = {cache.write(line) for line in result.lines}
    assert ways == {0}
    results = follow(cache, top, lambda pc: 0b001, 20)
    assert all(result.hit and result.next_pc == top for result in results)
    assert uops_per_cycle(results) == 8.0

    leave = cache.lookup(top, 0b000)
    assert (leave.prefix, leave.next_pc, leave.mismatch) == (SLOTS, branch_pc + 4, True)


def test_throughput_follows_slots():
    program, top, branch_pc, retired = one_line_loop(slots=12)
    result = fill(retire_groups(retired), top, slots=12)
    cache = LoopCache()
    cache.write(result.lines[0])
    assert uops_per_cycle(follow(cache, top, lambda pc: 0b001, 10)) == 6.0


def test_two_line_loop_through_fill():
    program = Program()
    pc = program.block(0x2000, 6, uops=2)
    program.add(pc, COND, target=0x3000)
    program.add(0x3000, uops=4)
    program.add(0x3004, RETURN, target=0x2000)
    path = {pc: [True] * 4}
    retired = execute(program, 0x2000, path)

    result = fill(retire_groups(retired, sizes=(8, 8, 1, 1)), 0x2000, write_cycles=1)
    starts = [(line.start_pc, line.length, line.exit) for line in result.lines]
    assert starts == [(0x2000, 13, 0x3000), (0x3000, 5, 0x2000)] * 4
    assert result.dropped == []
    assert result.partial.start_pc == 0x2000

    # The return shares the finishing group of the line before 0x3000
    result = fill(retire_groups(retired, sizes=(5,)), 0x2000, write_cycles=1)
    assert result.resyncs == [(3, 0x3000), (10, 0x3000)]

    # The return shares a group with the end before 0x3000
    result = fill(retire_groups(retired, sizes=(8, 5, 0)), 0x2000, write_cycles=1)
    assert result.resyncs == [(3, 0x3000), (12, 0x3000)]

    cache = LoopCache()
    for line in result.lines:
        cache.write(line)
    results = follow(cache, 0x2000, lambda pc: 0b001, 8)
    assert [result.prefix for result in results] == [13, 5] * 4
    assert uops_per_cycle(results) == 4.5


# Program and retire groups

def test_executor_micro_ops():
    program = Program()
    program.add(0x100, COND, uops=2, target=0x200)
    program.add(0x104, JUMP, target=0x300)
    program.add(0x300, INDIRECT, target=0x400)
    retired = execute(program, 0x100, {0x100: [False], 0x300: [0x500]})
    assert [(item.pc, item.kind, item.eoi, item.taken, item.alt_pc) for item in retired] == [
        (0x100, PLAIN, False, False, 0),
        (0x100, COND, True, False, 0x200),
        (0x104, JUMP, True, False, 0),
        (0x300, INDIRECT, True, False, 0),
    ]
    with pytest.raises(ValueError):
        program.add(0x600, JUMP, uops=2, target=0)


def test_retire_groups():
    items = list(range(20))
    groups = retire_groups(items, sizes=(8, 0, 3))
    assert [len(group) for group in groups] == [8, 0, 3, 8, 0, 1]
    assert sum(groups, []) == items
    with pytest.raises(ValueError):
        fill([list(range(9))], 0)


# Cycle-timed lookup

def loop_cache(top=0x1000):
    cache = LoopCache(threshold=3)
    cache.write(Line(top, values(top, SLOTS), [Branch(SLOTS - 1, True, top + 0x40)], top))
    return cache


def first_packet(timeline, after=0):
    for number, cycle in enumerate(timeline.cycles[after:], after):
        if cycle.packet is not None:
            return number, cycle.packet
    return None, None


@pytest.mark.parametrize("phase", [0, 1])
def test_timed_loop_runs_at_full_rate(phase):
    timeline = run_lookups(loop_cache(), 60, redirects={4: 0x1000}, phase=phase)
    start, packet = first_packet(timeline)
    assert packet.first and packet.pc == 0x1000
    assert start + 1 - 4 in (5, 6)
    assert all(cycle.packet.valid == 0xFF for cycle in timeline.cycles[start:])

    # Check request at T, update at T+2, packets at T+3 and T+4
    requests = [number for number, cycle in enumerate(timeline.cycles) if cycle.req]
    assert requests == list(range(start - 3, 60, 2))
    for edge in requests:
        if edge + 4 >= 60:
            break
        assert timeline.cycles[edge + 2].upd == 1
        assert timeline.cycles[edge + 3].packet.first
        assert timeline.cycles[edge + 4].packet.last


def test_redirect_latency_covers_both_parities():
    latencies = set()
    for phase in (0, 1):
        for edge in (10, 11):
            timeline = run_lookups(loop_cache(), 30, redirects={edge: 0x1000},
                                   phase=phase)
            start, _ = first_packet(timeline)
            latencies.add(start + 1 - edge)
    assert latencies == {5, 6}


def test_redirect_cancels_lookups_in_flight():
    cache = loop_cache()
    cache.write(Line(0x2000, values(0x2000, 4), [], 0x2010))
    timeline = run_lookups(cache, 40, redirects={4: 0x1000, 15: 0x2000})
    packets = [(number, cycle.packet.pc) for number, cycle in enumerate(timeline.cycles)
               if cycle.packet is not None]
    assert all(pc == 0x1000 for number, pc in packets if number < 15)
    assert all(pc != 0x1000 for number, pc in packets if number >= 15)
    start, packet = first_packet(timeline, 15)
    assert packet.pc == 0x2000 and start + 1 - 15 in (5, 6)


def test_timed_unanswered_request_repeats():
    answer = lambda cycle, pc: 0b001 if cycle >= 20 else None
    timeline = run_lookups(loop_cache(), 40, redirects={2: 0x1000}, answer=answer)
    requests = [number for number, cycle in enumerate(timeline.cycles) if cycle.req]
    assert requests == list(range(requests[0], 40, 2))
    start, _ = first_packet(timeline)
    assert all(cycle.upd is None for cycle in timeline.cycles[:start - 1])

    # Answer first the lookup at edge 20, in cycle 21
    assert (start, timeline.cycles[22].upd) == (23, 1)


@pytest.mark.parametrize("phase", [0, 1])
def test_pause_bound(phase):
    counts = []
    for pause in range(12, 30):
        answer = lambda cycle, pc: None if cycle >= pause else 0b001
        timeline = run_lookups(loop_cache(), 60, redirects={2: 0x1000},
                               answer=answer, phase=phase)
        print(f"pause from cycle {pause}: "
              f"{packet_count(timeline, pause, pause + 2)} packets in C..C+2")
        assert packet_count(timeline, pause, pause + 2) <= 3
        assert packet_count(timeline, pause + 3, 59) == 0
        counts.append(packet_count(timeline, pause, pause + 2))
    assert max(counts) == 3


@pytest.mark.parametrize("phase", [0, 1])
def test_resume_after_pause(phase):
    firsts = set()
    for resume in range(30, 34):
        answer = lambda cycle, pc: None if 16 <= cycle < resume else 0b001
        timeline = run_lookups(loop_cache(), 60, redirects={2: 0x1000},
                               answer=answer, phase=phase)
        start, packet = first_packet(timeline, 19)
        assert packet.first
        assert start >= resume + 2
        firsts.add(start - resume)
    assert 2 in firsts


def test_miss_during_pause_raises_miss():
    cache = LoopCache()
    cache.write(Line(0x1000, values(0x1000, SLOTS), [], 0x3000))
    answer = lambda cycle, pc: None if cycle >= 6 else 0
    timeline = run_lookups(cache, 30, redirects={2: 0x1000}, answer=answer)
    misses = [(number, cycle.packet.next_pc) for number, cycle in enumerate(timeline.cycles)
              if cycle.packet is not None and cycle.packet.miss]
    assert len(misses) == 1 and misses[0][1] == 0x3000
    assert misses[0][0] >= 6
    assert timeline.starts[-1][1:] == (0x3000, "miss")


def test_takeover_probe_latency():
    for phase in (0, 1):
        cache = loop_cache()
        fetches = {edge: 0x1000 for edge in (9, 10)}
        timeline = run_lookups(cache, 30, fetches=fetches, phase=phase)
        start, packet = first_packet(timeline)
        request = next(number for number, cycle in enumerate(timeline.cycles) if cycle.req)
        assert start + 1 - (request - 1) == 5
        assert packet.pc == 0x1000

    # Probe a missing line, which is not counted
    cache = LoopCache()
    timeline = run_lookups(cache, 30, fetches={9: 0x1000, 10: 0x1000})
    assert first_packet(timeline) == (None, None)
    assert cache.counters["misses"] == 0


# Lookup disabled and the reset walk

@pytest.mark.parametrize("phase", [0, 1])
def test_lookup_disable_while_running(phase):
    cache = loop_cache()
    timeline = run_lookups(cache, 60, redirects={2: 0x1000}, enables={20: False},
                           phase=phase)
    misses = [number for number, cycle in enumerate(timeline.cycles)
              if cycle.packet is not None and cycle.packet.miss]
    assert len(misses) == 1
    assert timeline.cycles[misses[0]].packet.next_pc == 0x1000
    assert packet_count(timeline, misses[0] - 2, misses[0] - 1) == 2
    assert packet_count(timeline, misses[0], 59) == 0
    assert misses[0] - 3 in (20, 21)
    assert timeline.starts[-1] == (misses[0] - 3, 0x1000, "miss")
    assert cache.counters["misses"] == 1


def test_redirect_with_lookup_disabled():
    for phase in (0, 1):
        cache = loop_cache()
        cache.lookup_enable = False
        timeline = run_lookups(cache, 30, redirects={10: 0x1000},
                               fetches={edge: 0x1000 for edge in range(20, 30)},
                               phase=phase)
        cycles = [number for number, cycle in enumerate(timeline.cycles)
                  if cycle.packet is not None or cycle.req is not None]
        [number] = cycles
        packet = timeline.cycles[number].packet
        assert (packet.miss, packet.valid, packet.next_pc) == (True, 0, 0x1000)
        assert number - 3 in (11, 12)
        assert cache.counters["misses"] == 1


def test_redirect_during_reset_walk_is_held():
    cache = loop_cache()
    redirects = {3: 0x5000, 15: 0x1000, 30: 0x2000}
    timeline = run_lookups(cache, 60, redirects=redirects, ready=40)
    active = [number for number, cycle in enumerate(timeline.cycles)
              if cycle.packet is not None or cycle.req is not None or cycle.upd]
    [number] = active
    packet = timeline.cycles[number].packet
    assert (packet.miss, packet.next_pc) == (True, 0x2000)
    assert number == 41 + 3
    assert timeline.starts == [(40, 0x2000, "redirect"), (41, 0x2000, "miss")]

    # Replace the held redirect by one at the first ready edge
    timeline = run_lookups(loop_cache(), 60, redirects={30: 0x2000, 40: 0x3000},
                           ready=40)
    assert [start[1] for start in timeline.starts] == [0x3000, 0x3000]

    # Ignore a redirect while the core domain is in reset
    timeline = run_lookups(loop_cache(), 60, redirects={3: 0x2000}, ready=40)
    assert timeline.starts == []
    assert first_packet(timeline) == (None, None)


@pytest.mark.parametrize("redirect, lookup", [(40, 41), (41, 43), (42, 43), (43, 45)])
def test_first_lookup_edge_after_reset(redirect, lookup):
    timeline = run_lookups(loop_cache(), 60, redirects={redirect: 0x2000}, ready=40)
    print(f"redirect at edge {redirect}, tags read at edge {timeline.starts[-1][0]}")
    assert timeline.starts == [(redirect, 0x2000, "redirect"), (lookup, 0x2000, "miss")]
    number, packet = first_packet(timeline)
    assert (number, packet.miss) == (lookup + 3, True)


def test_phase_is_fixed_after_reset():
    with pytest.raises(ValueError, match="phase must be 1"):
        run_lookups(loop_cache(), 60, redirects={40: 0x1000}, ready=40, phase=0)
    run_lookups(loop_cache(), 60, redirects={40: 0x1000}, ready=40, phase=1)


# Micro-op PCs

def pcs_of(values_list):
    return [value & PC_MASK for value in values_list]


def jump_loop():
    program = Program()
    program.add(0x1000, uops=2, size=3)
    program.add(0x1003, COND, target=0x1100, size=2)
    program.add(0x1005, RETURN, target=0x9000)
    program.add(0x1100, size=6)
    program.add(0x1106, JUMP, target=0x1200, size=5)
    program.add(0x1200, uops=3, size=2)
    program.add(0x1202, COND, uops=2, target=0x1000, size=4)
    program.add(0x1206, JUMP, target=0x1300)
    program.add(0x1300, JUMP, target=0x1400)
    program.add(0x1400, SERIAL, size=1)
    program.add(0x1401, RETURN, target=0x1000)
    program.add(0x9000)
    return program


def test_recover_pcs_along_the_retire_stream():
    program = jump_loop()
    path = {0x1003: [True] * 20, 0x1202: [True, True, True, False] * 4}
    retired = execute(program, 0x1000, path, limit=120)
    result = fill(retire_groups(retired, sizes=(3, 8, 5)), 0x1000, write_cycles=1)
    assert {line.end for line in result.lines} >= {"jump", "serializing"}

    # Follow the lines along the retire stream and recover every PC
    delivered = []
    for line in result.lines:
        cache = LoopCache(threshold=3)
        cache.write(line)
        taken = [branch.taken for branch in line.branches]
        lookup = cache.lookup(line.start_pc, taken)
        assert lookup.prefix == line.length
        count = sum(bin(packet.valid).count("1") for packet in lookup.packets)
        delivered += recover_pcs(program, lookup.packets[0].pc, count, taken)

    start = next(number for number, item in enumerate(retired)
                 if item.pc == result.lines[0].start_pc)
    stream = [item.pc for item in retired[start:] if item.kind != JUMP]
    print(f"recovered {len(delivered)} micro-op PCs from {len(result.lines)} lines")
    assert delivered == stream[:len(delivered)]
    assert len(delivered) > 60


def random_program(rng, blocks=6):
    program = Program()
    starts = [0x10000 + 0x100 * number for number in range(blocks)]
    for start in starts:
        pc = start
        for _ in range(rng.randrange(2, 10)):
            kind = rng.choice([PLAIN] * 4 + [COND] * 3 + [JUMP])
            size = rng.choice([1, 2, 4, 6])
            if kind == JUMP:
                pc = program.add(pc, JUMP, target=rng.choice(starts), size=size)
            elif kind == COND:
                pc = program.add(pc, COND, uops=rng.randrange(1, 3),
                                 target=rng.choice(starts), size=size)
            else:
                pc = program.add(pc, PLAIN, uops=rng.randrange(1, 5), size=size)
        program.add(pc, rng.choice([JUMP, RETURN, INDIRECT]), target=rng.choice(starts))
    return program, starts[0]


def test_recover_pcs_on_random_programs():
    checked = 0
    jumps = 0
    for seed in range(40):
        rng = random.Random(seed)
        program, start = random_program(rng)
        path = {pc: [rng.random() < 0.6 for _ in range(200)]
                for pc, instruction in program.code.items() if instruction.kind == COND}
        retired = execute(program, start, path, limit=300)
        jumps += sum(1 for item in retired if item.kind == JUMP)
        sizes = tuple(rng.randrange(1, 9) for _ in range(3))
        result = fill(retire_groups(retired, sizes=sizes), start, write_cycles=1)

        # Try every prediction, so every delivered prefix of every line
        for line in result.lines:
            cache = LoopCache(threshold=3)
            cache.write(line)
            for taken in range(8):
                lookup = cache.lookup(line.start_pc, taken)
                uops = [value for packet in lookup.packets for value in packet.uops
                        if value is not None]
                pcs = recover_pcs(program, lookup.packets[0].pc, len(uops), taken)
                assert pcs == pcs_of(uops), (seed, hex(line.start_pc), taken)
                checked += len(uops)
    print(f"recovered {checked} micro-op PCs, {jumps} jumps retired")
    assert checked > 10000 and jumps > 100


def test_recover_pcs_rejects_bad_input():
    program = jump_loop()
    assert recover_pcs(program, 0x1000, 4, 0b1) == [0x1000, 0x1000, 0x1003, 0x1100]
    assert recover_pcs(program, 0x1000, 4, 0b0) == [0x1000, 0x1000, 0x1003, 0x1005]
    with pytest.raises(ValueError):
        recover_pcs(program, 0x1000, 5, 0b1)
    with pytest.raises(ValueError):
        recover_pcs(program, 0x1200, 2, 0)
    with pytest.raises(ValueError):
        recover_pcs(program, 0x1206, 1, 0)


# Retire stream rules of the fill unit

def test_two_branches_in_one_instruction_are_rejected():
    stream = [[uop(0x100, COND, eoi=False, alt_pc=0x900),
               uop(0x100, COND, alt_pc=0x904, number=1)]]
    with pytest.raises(ValueError, match="more than one conditional branch"):
        fill(stream, 0x100)


def test_fifth_branch_of_group_drops_its_line():
    conds = [uop(0x100 + 4 * k, COND, alt_pc=0x900 + 4 * k) for k in range(5)]
    stream = [conds + [uop(0x114), uop(0x118), uop(0x11C)],
              [uop(0x120, SERIAL), uop(0x200)], [uop(0x204, SERIAL), uop(0x300)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 3, 0x10C, "branches"),
        (0x200, 2, 0x300, "serializing"),
    ]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x10C, "branch ring")]


def test_fourth_branch_of_group_is_kept():
    conds = [uop(0x100 + 4 * k, COND, alt_pc=0x900 + 4 * k) for k in range(4)]
    stream = [conds + [uop(0x110), uop(0x114), uop(0x118), uop(0x11C)],
              [uop(0x120, SERIAL), uop(0x200)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 3, 0x10C, "branches"),
        (0x10C, 6, 0x200, "serializing"),
    ]


def test_branch_outside_lines_counts_for_the_ring():
    conds = [uop(0x100 + 4 * k, COND, alt_pc=0x900 + 4 * k) for k in range(5)]
    stream = [conds + [uop(0x114), uop(0x118, SERIAL), uop(0x200)]]
    result = fill(stream, 0x110, write_cycles=1)
    assert result.lines == []
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [
        (0x110, "branch ring")]


def test_spanning_instruction_finishes_line_where_overflow_shows():
    wide = [uop(0x128, eoi=number == 7, number=number) for number in range(8)]
    head = [uop(0x100 + 4 * k) for k in range(8)]
    stream = [head, [uop(0x120), uop(0x124)] + wide[:4]] + [[]] * 30 + [
        wide[4:] + [uop(0x12C)], [uop(0x130, SERIAL), uop(0x200)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 10, 0x128, "full"),
        (0x128, 10, 0x200, "serializing"),
    ]
    assert [line.cycle for line in result.lines] == [32, 33]
    assert result.resyncs == []

    # A line end in the finishing group drops the rest, with the spanning instruction
    stream[-2:] = [wide[4:] + [uop(0x12C), uop(0x130, SERIAL)], [uop(0x200)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [(0x100, 10, 0x128, "full")]
    assert result.resyncs == [(32, 0x128)]


def test_spanning_instruction_overflow_in_first_group():
    wide = [uop(0x128, eoi=number == 7, number=number) for number in range(8)]
    head = [uop(0x100 + 4 * k) for k in range(8)]
    stream = [head, [uop(0x120)], [uop(0x124)] + wide[:7],
              wide[7:] + [uop(0x12C), uop(0x130, SERIAL)], [uop(0x200)]]
    result = fill(stream, 0x100, write_cycles=1)
    assert [summary(line) for line in result.lines] == [
        (0x100, 10, 0x128, "full"),
        (0x128, 10, 0x200, "serializing"),
    ]
    assert [line.cycle for line in result.lines] == [2, 4]


def test_oversize_past_the_slots_in_the_finishing_group():
    big = [uop(0x108, eoi=number == 16, number=number) for number in range(17)]
    stream = [[uop(0x100), uop(0x104)] + big[:6], big[6:14],
              big[14:] + [uop(0x10C, RETURN), uop(0x200)],
              [uop(0x10C, RETURN), uop(0x200)]]
    result = fill(stream, 0x100)
    assert [summary(line) for line in result.lines] == [
        (0x100, 2, 0x108, "full"),
        (0x10C, 1, 0x200, "return"),
    ]
    assert [line.cycle for line in result.lines] == [2, 3]
    assert result.resyncs == [(2, 0x10C)]


# Dropped-line counter

def waits_in(line, first, last):
    if line.written is None:
        return False
    low, high = line.cycle + 1, line.written - 1
    return low <= high and low <= last and first <= high


def allowed_drops(line, result):
    finished = result.finished()
    others = [other for other in finished if other is not line]
    rules = set()
    if any(waits_in(other, line.opened, line.cycle) for other in result.lines):
        rules.add("a")
    if line.ring_lost:
        rules.add("b")
    if sum(1 for other in others if other.cycle == line.opened) >= 2:
        rules.add("c")
    return rules


def numbers(lines):
    return [(line.start_pc - 0x1000) // 4 for line in lines]


def test_drop_under_rule_a_counts_three_edges_later():
    result = fill(return_chain(14), 0x1000)
    assert numbers(result.counted()) == [3, 5, 7, 9, 11]
    assert [line.cycle for line in result.counted()] == [4, 6, 8, 10, 12]
    assert result.drop_log == [(edge, "count") for edge in (7, 9, 11, 13, 15)]
    assert result.drops == 5
    assert len(result.lines) + result.drops == 13

    # Read the old value at the counting edge and the new one an edge later
    assert [result.drops_read(edge) for edge in (6, 7, 8, 9, 10)] == [0, 0, 1, 1, 2]

    # Check (a) for every drop and for the lines that the model keeps
    for line in result.counted():
        assert "a" in allowed_drops(line, result)
    kept_under_a = [line for line in result.lines if "a" in allowed_drops(line, result)]
    assert numbers(kept_under_a) == [1, 2, 4, 6, 8, 10, 12]


def test_drop_under_rule_b():
    conds = [uop(0x100 + 4 * k, COND, alt_pc=0x900 + 4 * k) for k in range(5)]
    stream = [conds + [uop(0x114), uop(0x118), uop(0x11C)],
              [uop(0x120, SERIAL), uop(0x200)], [uop(0x204, SERIAL), uop(0x300)]]
    result = fill(stream, 0x100, write_cycles=1)
    [line] = result.counted()
    assert (line.start_pc, line.cycle) == (0x10C, 1)
    assert allowed_drops(line, result) == {"b"}
    assert result.drop_log == [(4, "count")]
    assert (len(result.lines), result.drops) == (2, 1)


def rule_c_stream(gap):
    wide = [uop(0x11C, eoi=number == 9, number=number) for number in range(10)]
    tail = [uop(0x120, eoi=number == 6, number=number) for number in range(7)]
    head = [uop(0x100 + 4 * k) for k in range(7)]
    return ([head + wide[:1], wide[1:9], wide[9:] + tail] + [[]] * gap
            + [[uop(0x124, RETURN), uop(0x200)], [uop(0x204, RETURN), uop(0x300)]])


def test_drop_under_rule_c():
    # Finish the 7-slot and 10-slot lines in group 2, which starts the line at 0x120
    result = fill(rule_c_stream(0), 0x100)
    assert [(line.start_pc, line.end, line.cycle) for line in result.lines] == [
        (0x100, "full", 2), (0x11C, "full", 2), (0x200, "return", 4)]
    [line] = result.counted()
    assert (line.start_pc, line.opened, line.cycle) == (0x120, 2, 3)
    assert allowed_drops(line, result) == {"a", "c"}
    assert result.drop_log == [(6, "count")]
    assert result.drops == 1

    # Finish it a cycle later, when a buffer is free, so the model keeps it
    result = fill(rule_c_stream(1), 0x100)
    assert [line.start_pc for line in result.lines] == [0x100, 0x11C, 0x120]
    assert "c" in allowed_drops(result.lines[2], result)
    [line] = result.counted()
    assert (line.start_pc, allowed_drops(line, result), result.drops) == (0x200, {"a"}, 1)


def test_two_drops_at_one_edge():
    # Finish the waiting line at 0x300 and the line at 0x400 in group 3, both buffers busy
    stream = [[uop(0x100, RETURN), uop(0x200)], [uop(0x204, RETURN), uop(0x300)],
              [uop(0x304, RETURN)], [uop(0x400), uop(0x404, RETURN), uop(0x500)],
              [uop(0x504, RETURN)], [uop(0x600)]]
    result = fill(stream, 0x100, write_cycles=4)
    assert [(line.start_pc, line.opened, line.cycle) for line in result.counted()] == [
        (0x300, 1, 3), (0x400, 3, 3)]
    for line in result.counted():
        assert "a" in allowed_drops(line, result)

    # Add both at edge 6, so a read accepted at edge 7 sees the step of two
    assert result.drop_log == [(6, "count"), (6, "count")]
    assert [result.drops_read(edge) for edge in (6, 7)] == [0, 2]
    assert len(result.lines) + result.drops == len(result.finished())


def test_unfinished_lines_are_not_counted():
    big = [uop(0x3000, eoi=number == SLOTS, number=number) for number in range(SLOTS + 1)]
    stream = [[uop(0x100), uop(0x104)], Redirect(0x200),
              [uop(0x200), uop(0x204)], Halt(), Redirect(0x300),
              [uop(0x300)], InvalidateAll(walk=2), [], [], Redirect(0x2000),
              [uop(0x2000, JUMP)] + big[:7], big[7:15],
              big[15:] + [uop(0x3004)], [uop(0x3008, RETURN), uop(0x3100)]]
    result = fill(stream, 0x100, release="2.1")
    reasons = [reason for _, reason in result.dropped]
    assert reasons == ["redirect", "halt", "invalidate", "no slots", "oversize"]
    assert [line.start_pc for line in result.lines] == [0x3004]
    assert (result.counted(), result.drop_log, result.drops) == ([], [], 0)


@pytest.mark.parametrize("clear, expected", [(6, 5), (7, 4), (8, 4), (15, 0), (16, 0)])
def test_clear_at_the_counting_edge_wins(clear, expected):
    stream = return_chain(14) + [[] for _ in range(4)]
    stream.insert(clear, ClearDrops())
    result = fill(stream, 0x1000)
    print(f"clear at edge {clear}: drops {result.drops}")
    assert numbers(result.counted()) == [3, 5, 7, 9, 11]
    assert result.drops == expected
    assert result.drops_read(clear + 1) == 0


def test_counter_wraps(monkeypatch):
    import lowick_model
    assert lowick_model.COUNTER_MASK == (1 << 32) - 1
    monkeypatch.setattr(lowick_model, "COUNTER_MASK", 3)
    result = fill(return_chain(14), 0x1000)
    assert [result.drops_read(edge) for edge in (8, 10, 12, 14, 16)] == [1, 2, 3, 0, 1]


def test_core_reset_clears_and_loses_drops():
    stream = return_chain(14)
    stream.insert(11, CoreReset())
    ready = 11 + 4 + 32
    stream[12:] = [[] for _ in range(ready - 11)] + [Redirect(0x1000)] + return_chain(8)
    result = fill(stream, 0x1000, release="2.1")

    # Count the drops before the reset, then clear them and lose those of lines 7 and 9
    assert result.resets == [Reset(cycle=11, ready=ready, written=5)]
    assert [(line.start_pc, reason) for line, reason in result.dropped[:5]] == [
        (0x100C, "buffers full"), (0x1014, "buffers full"), (0x101C, "buffers full"),
        (0x1024, "buffers full"), (0x1020, "reset")]
    assert result.drop_log[:4] == [(7, "count"), (9, "count"), (11, "count"), (11, "reset")]
    assert [result.drops_read(edge) for edge in (11, 12, 13, 14)] == [2, 0, 0, 0]

    # Drop lines 3 and 5 of the chain again after the reset
    after = [line for line in result.counted() if line.cycle > ready]
    assert numbers(after) == [3, 5]
    assert result.drops == 2

    # Check the sum again after the reset
    written = [line for line in result.lines if line.cycle > ready]
    assert len(written) + result.drops == 7

    cache = LoopCache()
    replay(cache, result)
    assert (cache.counters["fills"], cache.counters["drops"]) == (5, 2)
    valid = [entry.line for entries in cache.sets for entry in entries if entry.valid]
    assert all(line.cycle > ready for line in valid)


@pytest.mark.parametrize("reset, kept", [(2, 0), (3, 0), (4, 0), (5, 1)])
def test_core_reset_within_three_edges_loses_the_drop(reset, kept):
    conds = [uop(0x100 + 4 * k, COND, alt_pc=0x900 + 4 * k) for k in range(5)]
    stream = [conds + [uop(0x114), uop(0x118), uop(0x11C)],
              [uop(0x120, SERIAL), uop(0x200)], [uop(0x204, SERIAL), uop(0x300)]]
    stream += [[] for _ in range(4)]
    stream.insert(reset, CoreReset())
    result = fill(stream, 0x100, write_cycles=1)

    # Drop the line at edge 1 and read the counter at every edge up to the reset
    [line] = result.counted()
    assert line.cycle == 1
    reads = [result.drops_read(edge) for edge in range(reset + 1)]
    print(f"core reset at edge {reset}: reads {reads}")
    assert max(reads) == kept
    assert result.drops == 0


def test_redirect_held_through_core_reset():
    stream = [[uop(0x100), uop(0x104, RETURN)], CoreReset(hold=4, walk=4),
              [], Redirect(0x5000), [], [], [], [], Redirect(0x200), [], [],
              [uop(0x100), uop(0x104, RETURN)], [uop(0x200), uop(0x204, RETURN)],
              [uop(0x300)]]
    result = fill(stream, 0x100)
    assert result.resets == [Reset(cycle=1, ready=9, written=0)]
    assert [(line.start_pc, line.exit) for line in result.lines] == [(0x200, 0x300)]
    assert [(line.start_pc, reason) for line, reason in result.dropped] == [(0x100, "reset")]

    with pytest.raises(ValueError, match="not ready"):
        fill([CoreReset(), [], ClearDrops()], 0x100)


def test_register_reset_leaves_drops_counting():
    plain = fill(return_chain(14), 0x1000)
    for position in (3, 6, 7, 12):
        stream = return_chain(14)
        stream.insert(position, RegisterReset())
        result = fill(stream, 0x1000)
        assert result.drop_log == plain.drop_log
        assert [result.drops_read(edge) for edge in range(20)] == [
            plain.drops_read(edge) for edge in range(20)]
        assert result.lines == plain.lines


def random_stream(rng, retired, events):
    sizes = tuple(rng.randrange(1, 9) for _ in range(3))
    groups = retire_groups(retired, sizes=sizes)
    stream = []
    for group in groups:
        if events and rng.random() < 0.04:
            stream.append(Redirect(rng.choice(group).pc) if group else Takeover())
        if events and rng.random() < 0.03:
            stream.append(Takeover())
        stream.append(group)
    return stream


def test_fills_plus_drops_equal_finished_lines():
    totals = {"finished": 0, "buffers full": 0, "branch ring": 0, "c": 0}
    for seed in range(60):
        rng = random.Random(1000 + seed)
        program, start = random_program(rng, blocks=8)
        path = {pc: [rng.random() < 0.6 for _ in range(300)]
                for pc, instruction in program.code.items() if instruction.kind == COND}
        retired = execute(program, start, path, limit=400)
        stream = random_stream(rng, retired, events=seed % 2 == 1)

        result = fill(stream, start)
        reference = fill(stream, start, buffers=1000)
        finished = [(line.start_pc, line.cycle, line.exit) for line in reference.finished()]
        assert all(line.slots for line in reference.finished())

        # Match the written and counted lines with the finished ones
        assert len(result.lines) + result.drops == len(finished), seed
        assert sorted((line.start_pc, line.cycle, line.exit)
                      for line in result.lines + result.counted()) == sorted(finished)

        # Check that every counted drop meets (a), (b) or (c)
        for line in result.counted():
            rules = allowed_drops(line, result)
            assert rules, (seed, hex(line.start_pc), line.cycle)
            totals["c"] += "c" in rules
        for line in result.lines:
            assert not line.ring_lost

        # Count at most two drops at one edge
        edges = [edge for edge, _ in result.drop_log]
        assert max([edges.count(edge) for edge in edges] + [0]) <= 2

        totals["finished"] += len(finished)
        for line, reason in result.dropped:
            if reason in totals:
                totals[reason] += 1
    print(f"finished lines {totals['finished']}, drops: {totals['buffers full']} "
          f"buffers full, {totals['branch ring']} branch ring, {totals['c']} under (c)")
    assert totals["buffers full"] > 50 and totals["branch ring"] > 0


def test_identity_with_invalidate_all():
    lost = 0
    for seed in range(30):
        rng = random.Random(2000 + seed)
        program, start = random_program(rng, blocks=8)
        path = {pc: [rng.random() < 0.6 for _ in range(300)]
                for pc, instruction in program.code.items() if instruction.kind == COND}
        stream = random_stream(rng, execute(program, start, path, limit=400), events=True)
        for position in sorted(rng.sample(range(len(stream)), 2), reverse=True):
            stream[position:position] = [InvalidateAll(walk=rng.randrange(2, 8))]

        # Leave the lines purged while they wait out of both counters
        result = fill(stream, start)
        purged = [line for line, reason in result.dropped
                  if reason == "invalidate" and line.exit is not None]
        assert len(result.lines) + result.drops + len(purged) == len(result.finished())
        lost += len(purged)
    print(f"finished lines purged by invalidate-all: {lost}")
    assert lost > 0


# Write cancelled under invalidate-all

def cancel_stream(redirect_cycle, takeover=False):
    stream = [[uop(0x1000, RETURN)], [uop(0x1004, RETURN)], InvalidateAll(walk=4)]
    stream += [[] for _ in range(6)] + [[uop(0x1000, RETURN)], [uop(0x1004)]]
    if redirect_cycle is not None:
        groups = [number for number, item in enumerate(stream) if isinstance(item, list)]
        stream.insert(groups[redirect_cycle], Redirect(0x1000))
    if takeover:
        stream.insert(1, Takeover())
    return stream


def test_redirect_cancels_write_under_invalidate_all():
    # Complete the write probing in the acceptance cycle without a redirect
    result = fill(cancel_stream(None), 0x1000)
    assert [(line.start_pc, line.written) for line in result.lines] == [(0x1000, 3), (0x1000, 11)]
    assert result.purges == [Purge(cycle=2, walk_start=3, ack=7, written=1)]

    # Cancel it by a redirect at the next edge, dropping the line with the buffers
    result = fill(cancel_stream(3), 0x1000)
    assert [(line.start_pc, line.cycle) for line in result.lines] == [(0x1000, 9)]
    assert [(line.start_pc, line.exit, reason) for line, reason in result.dropped] == [
        (0x1004, None, "invalidate"), (0x1000, 0x1004, "invalidate")]
    assert result.purges == [Purge(cycle=2, walk_start=3, ack=7, written=0)]
    assert result.drops == 0

    cache = LoopCache()
    replay(cache, result)
    assert cache.counters["fills"] == 1
    assert [entry.line.cycle for entries in cache.sets for entry in entries if entry.valid] == [9]

    # Complete it for a redirect at the acceptance edge, two edges later or while running
    for stream in (cancel_stream(2), cancel_stream(4), cancel_stream(3, takeover=True)):
        result = fill(stream, 0x1000)
        assert result.lines[0].cycle == 1
        assert result.purges[0].written == 1
