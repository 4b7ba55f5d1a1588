# Lowick-LB reference model

from dataclasses import dataclass, field
from functools import partial

SLOTS = 16
WAYS = 4
SETS = 32
LANES = 8
BRANCHES = 3
PC_BITS = 48
UOP_BITS = 64
PC_MASK = (1 << PC_BITS) - 1
UOP_MASK = (1 << UOP_BITS) - 1
TAG_BITS = 43
LOOKUP_PERIOD = 2
LINE_BUFFERS = 2
RING = 4
WALK_CYCLES = SETS
RESET_HOLD = 4
COUNTER_MASK = (1 << 32) - 1

# The fill unit notes a finishing line one edge after its group, registers
# the lines dropped at the next edge, and the counter adds them at the third.
DROP_COUNT_EDGES = 3
COUNTED_DROPS = ("buffers full", "branch ring")

# Release 2.1 restarts after invalidate-all at the PC that the last miss or
# redirect latched, and keeps an oversize line armed until the first micro-op
# past the slots. Release 2.0 restarts at the PC of the last resync and ends
# the armed state at the oversize instruction's first micro-op. Release 2.2
# uses the retire group sampled with a redirect, a taken miss or a takeover
# before the event, and drops groups until the invalidate acknowledge falls.
RELEASES = ("2.0", "2.1", "2.2")
RELEASE = "2.2"

# One tag probe, then the tag, metadata and slot writes on consecutive edges.
# The next line is presented only after line_done, so writes do not overlap.
WRITE_CYCLES = 2

PLAIN = 0
COND = 1
JUMP = 2
RETURN = 3
INDIRECT = 4
SERIAL = 5
LINE_ENDERS = (RETURN, INDIRECT, SERIAL)
END_NAMES = {RETURN: "return", INDIRECT: "indirect", SERIAL: "serializing"}


# Index hash and tag

def set_index(pc):
    return (pc ^ (pc >> 5)) & 0x1F


def tag_of(pc):
    return (pc & PC_MASK) >> 5


def pc_from(tag, index):
    low = (index ^ tag) & 0x1F
    return (tag << 5) | low


# Tag word

@dataclass(frozen=True)
class TagWord:
    tag: int
    valid: bool
    spare: int = 0


def pack_tag_word(tag, valid):
    if not 0 <= tag < (1 << TAG_BITS):
        raise ValueError(f"tag {tag:#x} does not fit in {TAG_BITS} bits")
    return tag | (int(bool(valid)) << 43)


def unpack_tag_word(word):
    if not 0 <= word < (1 << 46):
        raise ValueError(f"tag word {word:#x} is wider than 46 bits")
    return TagWord(tag=word & ((1 << TAG_BITS) - 1),
                   valid=bool((word >> 43) & 1),
                   spare=word >> 44)


# Metadata word

@dataclass(frozen=True)
class MetaWord:
    target: int
    index: int
    slot: int = 0
    taken: bool = False
    present: bool = False
    length: int = 0


def pack_meta_word(bank, target, slot=0, taken=False, present=False, length=0):
    if bank not in range(4):
        raise ValueError(f"bank {bank} is not 0 to 3")
    if not 0 <= target <= PC_MASK:
        raise ValueError(f"target {target:#x} is wider than {PC_BITS} bits")
    if not 0 <= slot < 16:
        raise ValueError(f"slot {slot} does not fit in 4 bits")

    # Check the fields that belong to one kind of bank
    if bank == 3:
        if slot or taken or present:
            raise ValueError("bank 3 holds no branch")
        if not 1 <= length <= 16:
            raise ValueError(f"line length {length} is not 1 to 16")
        length_field = length - 1
    else:
        if length:
            raise ValueError("only bank 3 holds the line length")
        length_field = 0

    word = target
    word |= set_index(target) << 48
    word |= slot << 53
    word |= int(bool(taken)) << 57
    word |= int(bool(present)) << 58
    word |= length_field << 59
    return word


def unpack_meta_word(bank, word):
    if not 0 <= word < (1 << 64):
        raise ValueError(f"metadata word {word:#x} is wider than 64 bits")
    if word >> 63:
        raise ValueError("bit 63 of a metadata word must be zero")
    length_field = (word >> 59) & 0xF
    if bank == 3:
        length = length_field + 1
    elif length_field:
        raise ValueError(f"bank {bank} holds a line length")
    else:
        length = 0
    return MetaWord(target=word & PC_MASK,
                    index=(word >> 48) & 0x1F,
                    slot=(word >> 53) & 0xF,
                    taken=bool((word >> 57) & 1),
                    present=bool((word >> 58) & 1),
                    length=length)


# Lines

@dataclass
class Branch:
    slot: int
    taken: bool
    exit: int


@dataclass
class Line:
    start_pc: int
    slots: list = field(default_factory=list)
    branches: list = field(default_factory=list)
    exit: int | None = None
    end: str = field(default="", compare=False)
    cycle: int = field(default=-1, compare=False)
    ring_lost: bool = field(default=False, compare=False)
    opened: int = field(default=-1, compare=False)
    written: int | None = field(default=None, compare=False)

    @property
    def length(self):
        return len(self.slots)

    def exits(self):
        targets = [branch.exit for branch in self.branches]
        targets += [None] * (BRANCHES - len(targets))
        return targets + [self.exit]

    def meta_words(self):
        words = []
        for bank in range(BRANCHES):
            if bank < len(self.branches):
                branch = self.branches[bank]
                words.append(pack_meta_word(bank, branch.exit, branch.slot,
                                            branch.taken, True))
            else:
                words.append(0)
        words.append(pack_meta_word(3, self.exit, length=self.length))
        return words

    @classmethod
    def from_words(cls, start_pc, words, slot_values):
        last = unpack_meta_word(3, words[3])
        branches = []
        for bank in range(BRANCHES):
            meta = unpack_meta_word(bank, words[bank])
            if meta.present:
                branches.append(Branch(meta.slot, meta.taken, meta.target))
        return cls(start_pc, list(slot_values[:last.length]), branches,
                   last.target)


def line_meta_bus(line):
    bus = 0
    for bank, word in enumerate(line.meta_words()):
        bus |= word << (64 * bank)
    return bus


def line_uop_bus(line):
    bus = 0
    for slot, value in enumerate(line.slots):
        bus |= (value & UOP_MASK) << (64 * slot)
    return bus


# Retire stream

@dataclass(frozen=True)
class RetiredUop:
    pc: int
    kind: int = PLAIN
    eoi: bool = True
    taken: bool = False
    alt_pc: int = 0
    value: int = 0


@dataclass(frozen=True)
class Redirect:
    pc: int


@dataclass(frozen=True)
class Miss:
    pc: int


@dataclass(frozen=True)
class Takeover:
    pass


@dataclass(frozen=True)
class Halt:
    pass


@dataclass(frozen=True)
class InvalidateAll:
    walk: int = SETS
    handshake: int = 0


@dataclass(frozen=True)
class ClearDrops:
    pass


@dataclass(frozen=True)
class CoreReset:
    hold: int = RESET_HOLD
    walk: int = WALK_CYCLES


@dataclass(frozen=True)
class RegisterReset:
    pass


def skip_jumps(uops):
    position = 0
    while position < len(uops) and uops[position].kind == JUMP:
        position += 1
    return uops[position:]


def holds_line_end(uops):
    kinds = [uop.kind for uop in uops]
    if any(kind in LINE_ENDERS or kind == JUMP for kind in kinds):
        return True
    return kinds.count(COND) >= BRANCHES


@dataclass
class RetiredInstruction:
    pc: int
    uops: list = field(default_factory=list)

    @property
    def slots(self):
        return sum(1 for uop in self.uops if uop.kind != JUMP)

    @property
    def conds(self):
        return sum(1 for uop in self.uops if uop.kind == COND)

    @property
    def jump(self):
        return self.uops[0].kind == JUMP

    @property
    def ender(self):
        for uop in self.uops:
            if uop.kind in LINE_ENDERS:
                return END_NAMES[uop.kind]
        return None


@dataclass
class Purge:
    cycle: int
    walk_start: int
    ack: int
    written: int
    end: int | None = None

    def __post_init__(self):
        if self.end is None:
            self.end = self.ack


@dataclass
class Reset:
    cycle: int
    ready: int
    written: int


@dataclass
class FillResult:
    lines: list
    dropped: list
    resyncs: list
    pending: Line | None
    partial: Line | None
    purges: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    drop_log: list = field(default_factory=list)

    def finished(self):
        lost = [line for line, _ in self.dropped if line.exit is not None]
        return sorted(self.lines + lost, key=lambda line: line.cycle)

    def counted(self):
        return [line for line, reason in self.dropped if reason in COUNTED_DROPS]

    def drops_read(self, edge):
        # Fold the log up to the edge, a clear or reset winning over a count
        value = 0
        for when in sorted({when for when, _ in self.drop_log if when < edge}):
            kinds = [kind for other, kind in self.drop_log if other == when]
            if "clear" in kinds or "reset" in kinds:
                value = 0
            else:
                value = (value + kinds.count("count")) & COUNTER_MASK
        return value

    @property
    def drops(self):
        return self.drops_read(float("inf"))


class FillUnit:

    def __init__(self, start_pc=None, slots=SLOTS, write_cycles=WRITE_CYCLES,
                 buffers=LINE_BUFFERS, boundary=True, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"release {release!r} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.group_first = release == "2.2"
        self.late_purge = release == "2.2"
        self.slot_count = slots
        self.write_cycles = write_cycles
        self.buffers = buffers
        self.boundary = boundary
        self.start_pc = start_pc
        self.home_pc = start_pc
        self.mode = "idle" if start_pc is None else "wait"
        self.armed = start_pc is not None
        self.stopped = True
        self.purge_until = None
        self.cancellable = None
        self.ready_at = None
        self.walk_from = None
        self.held = None
        self.deferred = []
        self.line = None
        self.ended = None
        self.overflow = None
        self.oversize = None
        self.ring_lost = set()
        self.cycle = 0
        self.writes = []
        self.lines = []
        self.dropped = []
        self.resyncs = []
        self.purges = []
        self.resets = []
        self.drop_log = []

    def run(self, stream):
        instructions = self._assemble(stream)
        for number, item in enumerate(stream):
            if isinstance(item, list):
                self._group(item, number, instructions)
                self._apply_deferred()
                self.cycle += 1
            else:
                self._event(item)
        self._apply_deferred()

        return FillResult(self.lines, self.dropped, self.resyncs,
                          self.ended, self.line, self.purges, self.resets,
                          self.drop_log)

    def _group(self, item, number, instructions):
        # Drop groups until the core domain is ready
        self._wake()
        if self.ready_at is not None:
            return

        # Drop groups until the purge ends
        if self.purge_until is not None:
            if self.cycle < self.purge_until:
                return
            self.purge_until = None
            self.armed = self.start_pc is not None
            self.mode = "wait" if self.armed else "idle"

        # Mark the fifth and later branches of the group
        branches = [lane for lane, uop in enumerate(item) if uop.kind == COND]
        self.ring_lost = set(branches[RING:])

        # One retire group per cycle
        for lane, uop in enumerate(item):
            instruction, first = instructions[number, lane]
            if self._take(uop, instruction, first, item, lane):
                break

    def _event(self, item):
        self._wake()
        if self.group_first and self.ready_at is None and isinstance(item, (Redirect, Miss, Takeover)):
            self._defer(item)
            return

        # Take the deferred events of this edge before any other event
        self._apply_deferred()
        if isinstance(item, CoreReset):
            self._core_reset(item.hold, item.walk)
        elif isinstance(item, RegisterReset):
            pass
        elif self.ready_at is not None:
            self._event_not_ready(item)
        elif isinstance(item, Redirect):
            self._redirect(item.pc)
        elif isinstance(item, Miss):
            self._miss(item.pc, self._miss_taken(item.pc))
        elif isinstance(item, Takeover):
            self._takeover()
        elif isinstance(item, Halt):
            self._drop_partial("halt")
            self.mode = "idle"
            self.armed = False
            self.stopped = False
        elif isinstance(item, InvalidateAll):
            self._invalidate(item.walk, item.handshake)
        elif isinstance(item, ClearDrops):
            self.drop_log.append((self.cycle, "clear"))
        else:
            raise TypeError(f"unknown stream item {item!r}")

    def _defer(self, item):
        # Decide on a miss from the state before the group
        if isinstance(item, Miss):
            self.deferred.append(partial(self._miss, item.pc, self._miss_taken(item.pc)))
        elif isinstance(item, Redirect):
            self.deferred.append(partial(self._redirect, item.pc))
        else:
            self.deferred.append(self._takeover)

    def _apply_deferred(self):
        deferred, self.deferred = self.deferred, []
        for action in deferred:
            action()

    def _miss_taken(self, pc):
        return not (self.armed and pc & PC_MASK == self.start_pc)

    def _miss(self, pc, taken):
        if taken:
            self._latch(pc)
            return

        # Seek the start PC again if the group at the miss ended the armed line while the lookup ran
        self.stopped = True
        if self.mode == "idle" and self.start_pc is not None:
            self.mode = "wait"

    def _redirect(self, pc):
        write = self.cancellable
        if write is not None and write[0] == self.cycle:
            self._cancel_write(*write[1:])
        self._latch(pc)

    def _takeover(self):
        self.stopped = False
        if not self.armed:
            self._drop_partial("takeover")
            self.mode = "idle"

    def _event_not_ready(self, item):
        # Ignore a redirect in reset and hold the last one of the walk
        if isinstance(item, Redirect):
            if self.cycle >= self.walk_from:
                self.held = item.pc
            return
        if isinstance(item, (Miss, Takeover, Halt, InvalidateAll, ClearDrops)):
            raise ValueError(f"{item!r} at cycle {self.cycle} while the core domain is not ready")
        raise TypeError(f"unknown stream item {item!r}")

    def _wake(self):
        if self.ready_at is None or self.cycle < self.ready_at:
            return
        self.ready_at = None
        if self.held is not None:
            self._latch(self.held)
            self.held = None

    def _core_reset(self, hold, walk):
        # Lose every line not yet written and every drop not yet counted
        for start, end, line in self.writes:
            if end > self.cycle:
                self.lines.remove(line)
                line.written = None
                self.dropped.append((line, "reset"))
        self.writes = []
        self._drop_partial("reset")
        self.drop_log[:] = [entry for entry in self.drop_log if entry[0] <= self.cycle]
        self.drop_log.append((self.cycle, "reset"))

        self.start_pc = None
        self.home_pc = None
        self.mode = "idle"
        self.armed = False
        self.stopped = True
        self.purge_until = None
        self.cancellable = None
        self.walk_from = self.cycle + hold
        self.ready_at = self.walk_from + walk
        self.held = None
        self.resets.append(Reset(self.cycle, self.ready_at, len(self.lines)))

    def _cancel_write(self, line, purge):
        # Drop the cancelled line with the buffers and start the walk at once
        self.lines.remove(line)
        line.written = None
        self.dropped.append((line, "invalidate"))
        walk = purge.ack - purge.walk_start
        handshake = purge.end - purge.ack
        purge.written -= 1
        purge.walk_start = min(purge.walk_start, self.cycle)
        purge.ack = purge.walk_start + walk
        purge.end = purge.ack + handshake
        self.purge_until = purge.end

    def _latch(self, pc):
        self._drop_partial("redirect")
        self.start_pc = pc & PC_MASK
        self.home_pc = self.start_pc
        self.mode = "wait"
        self.armed = True
        self.stopped = True

    def _invalidate(self, walk, handshake):
        # Let the write in progress end, drop the lines not yet begun
        begun = [write for write in self.writes if write[0] < self.cycle]
        waiting = [write for write in self.writes if write[0] >= self.cycle]
        for _, _, line in waiting:
            self.lines.remove(line)
            line.written = None
            self.dropped.append((line, "invalidate"))
        walk_start = max([self.cycle] + [end for _, end, _ in begun])
        self.writes = []

        self._drop_partial("invalidate")
        if self.release != "2.0":
            self.start_pc = self.home_pc
        self.armed = False
        self.mode = "purge"

        # Release 2.2 drops groups until the core domain sees the acknowledge fall
        ack = walk_start + walk
        end = ack + handshake if self.late_purge else ack
        purge = Purge(self.cycle, walk_start, ack, len(self.lines), end)
        self.purge_until = end
        self.purges.append(purge)

        # Let a redirect at the next edge cancel a write probing in this cycle
        self.cancellable = None
        probing = [write for write in begun
                   if write[0] == self.cycle - 1 and write[1] > self.cycle]
        if self.stopped and probing:
            self.cancellable = (self.cycle + 1, probing[0][2], purge)

    def _assemble(self, stream):
        instructions = {}
        current = None
        boundary = self.boundary
        for number, item in enumerate(stream):
            if isinstance(item, CoreReset):
                boundary = True
            if not isinstance(item, list):
                continue
            if len(item) > LANES:
                raise ValueError(f"retire group of {len(item)} lanes")
            for lane, uop in enumerate(item):
                if not 0 <= uop.kind <= 7:
                    raise ValueError(f"micro-op kind {uop.kind} is not 0 to 7")
                first = boundary
                if uop.kind == JUMP and not (first and uop.eoi):
                    raise ValueError(f"direct jump at {uop.pc:#x} is not a whole instruction")
                if first:
                    current = RetiredInstruction(uop.pc)
                current.uops.append(uop)
                instructions[number, lane] = (current, first)
                boundary = uop.eoi
                if current.conds > 1:
                    raise ValueError(f"instruction at {current.pc:#x} holds more than one conditional branch")
        return instructions

    def _take(self, uop, instruction, first, group, lane):
        if first and self._begin(uop, instruction, group, lane):
            return True

        if self.mode != "build":
            return False

        # Finish the line before a spanning instruction at its first micro-op that does not fit
        if self.overflow is not None and self.overflow[1] is instruction:
            line, _, room, uops_left = self.overflow
            if uops_left > 0:
                self.overflow = (line, instruction, room, uops_left - 1)
            else:
                self.overflow = None
                if instruction.slots > self.slot_count and lane + self.slot_count - room < len(group):
                    # An oversize instruction past the slots in this group leaves only the rest after it
                    self._finish(line, instruction.pc)
                    self.line = None
                    if self.mode != "build":
                        return True
                elif self._end_full(line, instruction.uops[:room + 1] + group[lane + 1:]):
                    return True

        if self.oversize is not None and self.oversize[0] is instruction:
            return self._skip_oversize(uop, group, lane)

        if self.line is None:
            return False

        # Put the micro-op in a slot
        if uop.kind == COND:
            self.line.branches.append(
                Branch(len(self.line.slots), uop.taken, uop.alt_pc & PC_MASK))
            if lane in self.ring_lost:
                self.line.ring_lost = True
        self.line.slots.append(uop.value & UOP_MASK)

        # End after a third branch or a line-ending kind
        if not uop.eoi:
            return False
        if len(self.line.branches) == BRANCHES:
            reason = "branches"
        elif instruction.ender:
            reason = instruction.ender
        else:
            return False
        line = self.line
        self.line = None
        line.end = reason
        return self._end(line, group, lane + 1)

    def _begin(self, uop, instruction, group, lane):
        # Skip jumps that follow a line end
        if instruction.jump and self.line is None and self.mode == "build":
            return False

        if self.ended is not None and not instruction.jump:
            line = self.ended
            self.ended = None
            self._finish(line, uop.pc)

        if self.mode == "wait":
            if uop.pc != self.start_pc:
                return False
            self.mode = "build"
        if self.mode != "build":
            return False

        # End at a direct jump, which takes no slot
        if instruction.jump:
            line = self.line if self.line is not None else Line(uop.pc, opened=self.cycle)
            self.line = None
            if not line.slots:
                self.dropped.append((line, "no slots"))
                self._line_over()
                return self.mode != "build"
            line.end = "jump"
            return self._end(line, group, lane + 1)

        # End before an instruction that does not fit
        if self.line is not None and not self._fits(instruction):
            line = self.line
            self.line = None
            room = self.slot_count - len(line.slots)
            if not line.slots:
                self.dropped.append((line, "no slots"))
                self._line_over()
                if self.mode != "build":
                    return True
            elif room > 0:
                line.end = "full"
                self.overflow = (line, instruction, room, room)
            else:
                line.end = "full"
                if self._end(line, group, lane):
                    return True

        if self.line is None:
            if instruction.slots > self.slot_count:
                # Release 2.1 ends the armed state where the unit sees the drop
                self.dropped.append((Line(uop.pc, opened=self.cycle), "oversize"))
                self.oversize = [instruction, 0, None, self.overflow is None]
                if self.overflow is None and self.release == "2.0":
                    self._line_over()
                    self.oversize[3] = False
                return self.mode != "build"
            self.line = Line(uop.pc, opened=self.cycle)
        return False

    def _fits(self, instruction):
        if len(self.line.slots) + instruction.slots > self.slot_count:
            return False
        return len(self.line.branches) + instruction.conds <= BRANCHES

    def _end(self, line, group, rest_lane):
        rest = skip_jumps(group[rest_lane:])
        if not rest:
            self.ended = line
            return False
        self._finish(line, rest[0].pc)
        if self.mode != "build":
            return True

        # Drop the rest of a group that holds a second line end
        if holds_line_end(rest):
            self.start_pc = rest[0].pc
            self.mode = "wait"
            self.resyncs.append((self.cycle, rest[0].pc))
            return True
        return False

    def _skip_oversize(self, uop, group, lane):
        # Note the group of the first micro-op past the slots
        self.oversize[1] += 1
        if self.oversize[1] == self.slot_count + 1:
            self.oversize[2] = self.cycle
            if self.oversize[3]:
                self._line_over()
                if self.mode != "build":
                    self.oversize = None
                    return True
        if not uop.eoi:
            return False

        # Drop the rest of that group if it holds a line end
        shown = self.oversize[2] == self.cycle
        self.oversize = None
        rest = skip_jumps(group[lane + 1:])
        if shown and rest and holds_line_end(rest):
            self.start_pc = rest[0].pc
            self.mode = "wait"
            self.resyncs.append((self.cycle, rest[0].pc))
            return True
        return False

    def _end_full(self, line, rest):
        self._finish(line, rest[0].pc)
        if self.mode != "build":
            self.line = None
            return True

        # Drop the rest of the group from the spanning instruction on
        if holds_line_end(rest):
            self.line = None
            self.start_pc = rest[0].pc
            self.mode = "wait"
            self.resyncs.append((self.cycle, rest[0].pc))
            return True
        return False

    def _finish(self, line, exit_pc):
        line.exit = exit_pc & PC_MASK
        line.cycle = self.cycle
        self._line_over()

        # Drop a line that holds the fifth or a later branch of a group
        if line.ring_lost:
            self._drop_finished(line, "branch ring")
            return

        # Free the buffers whose write has ended
        self.writes = [write for write in self.writes if write[1] > self.cycle]
        if len(self.writes) >= self.buffers:
            self._drop_finished(line, "buffers full")
            return
        start = max([self.cycle] + [end for _, end, _ in self.writes])
        line.written = start + self.write_cycles
        self.writes.append((start, line.written, line))
        self.lines.append(line)

    def _drop_finished(self, line, reason):
        self.dropped.append((line, reason))
        self.drop_log.append((self.cycle + DROP_COUNT_EDGES, "count"))

    def _line_over(self):
        # Stop after the armed line once the lookup runs
        if self.armed:
            self.armed = False
            if not self.stopped:
                self.mode = "idle"

    def _drop_partial(self, reason):
        pending = self.overflow[0] if self.overflow is not None else None
        for line in (self.ended, pending, self.line):
            if line is not None:
                self.dropped.append((line, reason))
        self.ended = None
        self.overflow = None
        self.oversize = None
        self.line = None


def fill(stream, start_pc, **options):
    return FillUnit(start_pc, **options).run(stream)


def replay(cache, result):
    marks = sorted([(purge.written, purge.cycle, cache.invalidate_all) for purge in result.purges]
                   + [(reset.written, reset.cycle, cache.reset) for reset in result.resets],
                   key=lambda mark: mark[:2])
    for number, line in enumerate(result.lines + [None]):
        while marks and marks[0][0] == number:
            marks.pop(0)[2]()
        if line is not None:
            cache.write(line)
    cache.counters["drops"] = (cache.counters["drops"] + result.drops) & COUNTER_MASK


# Path match and packets

def taken_bits(taken):
    if isinstance(taken, int):
        return [bool((taken >> k) & 1) for k in range(BRANCHES)]
    bits = [bool(value) for value in taken]
    return bits + [False] * (BRANCHES - len(bits))


def match_prefix(line, taken):
    predicted = taken_bits(taken)
    for k, branch in enumerate(line.branches):
        if predicted[k] != branch.taken:
            return branch.slot + 1, k, branch.exit
    return line.length, None, line.exit


def update_count(line, branch):
    if branch is None:
        return len(line.branches)
    return branch + 1


@dataclass
class Packet:
    valid: int
    uops: list
    pc: int | None
    next_pc: int
    first: bool = False
    last: bool = False
    mismatch: bool = False
    miss: bool = False

    def uop_bus(self):
        bus = 0
        for lane, value in enumerate(self.uops):
            if value is not None:
                bus |= value << (64 * lane)
        return bus


def make_packets(line, prefix, next_pc, mismatch):
    count = (prefix + LANES - 1) // LANES
    packets = []
    for number in range(count):
        values = line.slots[LANES * number:min(LANES * (number + 1), prefix)]
        packets.append(Packet(valid=(1 << len(values)) - 1,
                              uops=values + [None] * (LANES - len(values)),
                              pc=line.start_pc,
                              next_pc=next_pc,
                              first=number == 0,
                              last=number == count - 1,
                              mismatch=mismatch))
    return packets


def miss_packet(pc):
    return Packet(valid=0, uops=[None] * LANES, pc=None, next_pc=pc, miss=True)


# Lookup, replacement and mismatch counts

@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    line: Line | None = None
    count: int = 0


@dataclass
class LookupResult:
    pc: int
    hit: bool
    answered: bool = False
    index: int = 0
    way: int | None = None
    line: Line | None = None
    prefix: int = 0
    branch: int | None = None
    mismatch: bool = False
    next_pc: int | None = None
    upd_count: int | None = None
    packets: list = field(default_factory=list)
    invalidated: bool = False

    @property
    def delivered(self):
        return self.prefix if self.answered else 0


class LoopCache:

    def __init__(self, threshold=2):
        if threshold not in range(4):
            raise ValueError(f"threshold {threshold} is not 0 to 3")
        self.threshold = threshold
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.trees = [0] * SETS
        self.counters = {"hits": 0, "misses": 0, "mismatches": 0, "fills": 0,
                         "drops": 0}
        self.lookup_enable = True

    def find(self, pc):
        index = set_index(pc)
        tag = tag_of(pc)
        for way, entry in enumerate(self.sets[index]):
            if entry.valid and entry.tag == tag:
                return way
        return None

    def probe(self, pc):
        return self.lookup_enable and self.find(pc) is not None

    def victim(self, index):
        tree = self.trees[index]
        if tree & 1:
            return 2 + ((tree >> 2) & 1)
        return (tree >> 1) & 1

    def touch(self, index, way):
        tree = self.trees[index]
        if way < 2:
            tree |= 1
            tree = (tree & ~2) | ((1 - way) << 1)
        else:
            tree &= ~1
            tree = (tree & ~4) | ((3 - way) << 2)
        self.trees[index] = tree

    def write(self, line):
        if not 1 <= line.length <= SLOTS or line.exit is None:
            raise ValueError("only a finished line with slots is written")
        index = set_index(line.start_pc)
        entries = self.sets[index]

        # Reuse the way of the same start PC, else the lowest invalid way
        way = self.find(line.start_pc)
        if way is None:
            free = [number for number, entry in enumerate(entries) if not entry.valid]
            way = free[0] if free else self.victim(index)

        entries[way] = Way(True, tag_of(line.start_pc), line, 0)
        self.touch(index, way)
        self.counters["fills"] += 1
        return way

    def invalidate_all(self):
        for entries in self.sets:
            for entry in entries:
                entry.valid = False

    def reset(self):
        self.invalidate_all()
        for entries in self.sets:
            for entry in entries:
                entry.count = 0
        self.counters = dict.fromkeys(self.counters, 0)
        self.threshold = 2
        self.lookup_enable = True

    def lookup(self, pc, taken):
        pc &= PC_MASK
        index = set_index(pc)
        way = self.find(pc) if self.lookup_enable else None
        if way is None:
            self.counters["misses"] += 1
            return LookupResult(pc, hit=False, index=index, next_pc=pc,
                                packets=[miss_packet(pc)])

        self.touch(index, way)
        entry = self.sets[index][way]
        result = LookupResult(pc, hit=True, index=index, way=way, line=entry.line)
        if taken is None:
            return result

        # Deliver the matching prefix
        prefix, branch, next_pc = match_prefix(entry.line, taken)
        result.answered = True
        result.prefix = prefix
        result.branch = branch
        result.mismatch = branch is not None
        result.next_pc = next_pc
        result.upd_count = update_count(entry.line, branch)
        result.packets = make_packets(entry.line, prefix, next_pc, result.mismatch)
        self.counters["hits"] += 1

        # Count the mismatch and invalidate past the threshold
        if result.mismatch:
            self.counters["mismatches"] += 1
            entry.count = min(entry.count + 1, 3)
            if entry.count > self.threshold:
                entry.valid = False
                entry.count = 0
                result.invalidated = True
        return result


def follow(cache, pc, predict, lookups):
    results = []
    for _ in range(lookups):
        result = cache.lookup(pc, predict(pc))
        results.append(result)
        if not result.hit:
            break
        if result.answered:
            pc = result.next_pc
    return results


def uops_per_cycle(results):
    delivered = sum(result.delivered for result in results)
    return delivered / (LOOKUP_PERIOD * len(results))


# Cycle-timed lookup

@dataclass
class Cycle:
    req: int | None = None
    upd: int | None = None
    packet: Packet | None = None


@dataclass
class Timeline:
    cycles: list
    starts: list


def recorded_taken(cache, pc):
    way = cache.find(pc)
    if way is None:
        return 0
    line = cache.sets[set_index(pc)][way].line
    return [branch.taken for branch in line.branches]


def run_lookups(cache, cycles, redirects=None, fetches=None, answer=None,
                enables=None, phase=None, ready=0):
    # Take the first lookup edge after a core reset as the edge after the first ready edge
    if ready:
        if phase not in (None, 1):
            raise ValueError("after a core reset the lookup edges are fixed, phase must be 1")
        phase = 1
    elif phase is None:
        phase = 0
    redirects = redirects or {}
    fetches = fetches or {}
    enables = enables or {}
    if answer is None:
        answer = lambda cycle, pc: recorded_taken(cache, pc)
    trace = [Cycle() for _ in range(cycles + 5)]
    starts = []

    # Clear every line in the reset walk
    if ready:
        cache.invalidate_all()

    fetch_pc = None
    earliest = 0
    held = None
    enable = None
    for edge in range(cycles):
        redirect = redirects.get(edge)
        if edge < ready:
            if redirect is not None and edge >= ready - WALK_CYCLES:
                held = redirect
            continue
        if edge == ready and redirect is None:
            redirect = held
        if edge in enables:
            enable = enables[edge]

        # Cancel the lookups in flight and restart at the redirect PC
        if redirect is not None:
            for later in trace[edge:]:
                later.req = later.upd = later.packet = None
            fetch_pc = redirect & PC_MASK
            earliest = edge + 1
            starts.append((edge, fetch_pc, "redirect"))

        if (edge - ready) % LOOKUP_PERIOD != phase:
            continue
        if enable is not None:
            cache.lookup_enable = enable
            enable = None

        # Pick the running lookup, else a takeover probe that hits
        if fetch_pc is not None:
            if edge < earliest:
                continue
            pc = fetch_pc
        else:
            pc = fetches.get(edge - 1)
            if pc is None or edge - 1 < ready or not cache.probe(pc):
                continue

        result = cache.lookup(pc, answer(edge + 1, pc))
        earliest = edge + LOOKUP_PERIOD
        if not result.hit:
            trace[edge + 3].packet = result.packets[0]
            fetch_pc = None
            starts.append((edge, pc, "miss"))
            continue
        trace[edge].req = pc
        fetch_pc = pc
        if result.answered:
            trace[edge + 2].upd = result.upd_count
            for number, packet in enumerate(result.packets):
                trace[edge + 3 + number].packet = packet
            fetch_pc = result.next_pc
    return Timeline(trace[:cycles], starts)


def packet_count(timeline, first, last):
    cycles = timeline.cycles[first:last + 1]
    return sum(1 for cycle in cycles if cycle.packet is not None and cycle.packet.valid)


# Programs and execution

@dataclass(frozen=True)
class Instruction:
    pc: int
    kind: int = PLAIN
    uops: int = 1
    target: int | None = None
    size: int = 4
    values: tuple = ()

    @property
    def next_pc(self):
        return (self.pc + self.size) & PC_MASK


def uop_value(pc, number):
    return (number << PC_BITS) | (pc & PC_MASK)


class Program:

    def __init__(self):
        self.code = {}

    def add(self, pc, kind=PLAIN, uops=1, target=None, size=4, values=()):
        if kind == JUMP and uops != 1:
            raise ValueError("a direct jump is a single micro-op")
        if kind in (COND, JUMP) and target is None:
            raise ValueError(f"branch at {pc:#x} has no target")
        if values and len(values) != uops:
            raise ValueError(f"{len(values)} values for {uops} micro-ops")
        instruction = Instruction(pc & PC_MASK, kind, uops, target, size,
                                  tuple(values))
        self.code[instruction.pc] = instruction
        return instruction.next_pc

    def block(self, pc, count, uops=1):
        for _ in range(count):
            pc = self.add(pc, PLAIN, uops)
        return pc


def execute(program, start_pc, path=None, limit=1000):
    path = {pc: iter(choices) for pc, choices in (path or {}).items()}
    retired = []
    pc = start_pc
    for _ in range(limit):
        instruction = program.code.get(pc)
        if instruction is None:
            break
        kind = instruction.kind
        choice = next(path[pc], None) if pc in path else None

        # Resolve the next PC
        taken = False
        alt_pc = 0
        if kind == COND:
            taken = bool(choice)
            next_pc = instruction.target if taken else instruction.next_pc
            alt_pc = instruction.next_pc if taken else instruction.target
        elif kind == JUMP:
            next_pc = instruction.target
        elif kind in (RETURN, INDIRECT):
            next_pc = choice if choice is not None else instruction.target
            if next_pc is None:
                raise ValueError(f"no target for the {pc:#x} branch")
        else:
            next_pc = instruction.next_pc

        # Emit the micro-ops, the last one carrying the kind
        for number in range(instruction.uops):
            last = number == instruction.uops - 1
            if instruction.values:
                value = instruction.values[number]
            else:
                value = uop_value(pc, number)
            retired.append(RetiredUop(pc=pc,
                                      kind=kind if last else PLAIN,
                                      eoi=last,
                                      taken=taken and last,
                                      alt_pc=alt_pc if last else 0,
                                      value=value))
        pc = next_pc
    return retired


def retire_groups(uops, sizes=(LANES,)):
    groups = []
    position = 0
    turn = 0
    while position < len(uops):
        size = sizes[turn % len(sizes)]
        if not 0 <= size <= LANES:
            raise ValueError(f"group size {size} is not 0 to {LANES}")
        groups.append(list(uops[position:position + size]))
        position += size
        turn += 1
    return groups


# Micro-op PCs

def recover_pcs(program, dec_pc, count, taken):
    predicted = taken_bits(taken)
    pcs = []
    branch = 0
    pc = dec_pc & PC_MASK
    while len(pcs) < count:
        instruction = program.code.get(pc)
        if instruction is None:
            raise ValueError(f"no instruction at {pc:#x}")
        if instruction.kind == JUMP:
            raise ValueError(f"a line holds no direct jump, found one at {pc:#x}")
        pcs += [pc] * instruction.uops

        # Follow the predicted direction of a conditional branch
        if instruction.kind == COND:
            if branch >= BRANCHES:
                raise ValueError("more than three conditional branches")
            pc = instruction.target if predicted[branch] else instruction.next_pc
            branch += 1
        else:
            pc = instruction.next_pc
    if len(pcs) != count:
        raise ValueError(f"{count} micro-ops end inside the instruction at {pcs[-1]:#x}")
    return pcs
