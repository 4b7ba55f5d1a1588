#!/usr/bin/env python3
# Fill unit fuzz against the reference model

import argparse
import random
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from contextlib import contextmanager
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import lowick_model  # noqa: E402
from lowick_model import (COND, INDIRECT, JUMP, LANES, PLAIN, RETURN, SERIAL, SLOTS,  # noqa: E402
                          UOP_MASK, WALK_CYCLES, CoreReset, FillUnit, Halt, InvalidateAll,
                          Line, Miss, Redirect, RetiredInstruction, RetiredUop, Takeover)

DRAWS = {
    "short": list(range(1, 601)),
    "long": list(range(1001, 6001)),
}

TRAFFIC = ["retire", "redirect", "takeover", "purge", "disable", "mixed"]
EVENT_RATE = {"retire": 0.0, "redirect": 0.03, "takeover": 0.03, "purge": 0.006,
              "disable": 0.012, "mixed": 0.03}
EVENT_KINDS = {
    "retire": [],
    "redirect": ["redirect"],
    "takeover": ["takeover"],
    "purge": ["purge"],
    "disable": ["disable"],
    "mixed": ["redirect", "redirect", "takeover", "takeover", "purge", "disable"],
}
WALK = (32, 40)
DRAIN = 80

# Release 2.2 runs each seed again with edges: a retire group at the edge of a
# miss, redirect or takeover, each purge held through the acknowledge's
# handshake, and core resets whose walk hides retire groups from the fill unit.
SAME_EDGE = 0.5
HANDSHAKE = (4, 24)
RESET_RATE = 0.004
RESET_HOLD = (2, 6)
QUIET = 40


# Program and retire stream

def make_program(rnd, base, mix, slots):
    instructions = []
    pc = base
    for _ in range(rnd.randint(12, 40)):
        pick = rnd.random()
        if pick < mix["dense"]:
            kinds = [COND]
        elif pick < 0.45:
            count = rnd.choice([1, 1, 1, 2, 3, 4])
            draw = rnd.random()
            if draw < mix["oversize"]:
                count = rnd.randint(slots + 1, slots + 4)
            elif draw < mix["oversize"] + 0.08:
                count = rnd.randint(5, slots)
            kinds = [PLAIN] * count
        elif pick < 0.78:
            count = rnd.randint(1, 3)
            kinds = [PLAIN] * count
            kinds[rnd.randrange(count) if rnd.random() < 0.2 else count - 1] = COND
        elif pick < 0.78 + mix["jumps"]:
            kinds = [JUMP]
        else:
            count = rnd.randint(1, 3)
            kinds = [PLAIN] * count
            kinds[rnd.randrange(count) if rnd.random() < 0.3 else count - 1] = rnd.choice(
                [RETURN, INDIRECT, SERIAL])
        instructions.append((pc, kinds))
        pc += 4 * rnd.randint(1, 2)
    instructions.append((pc, [JUMP]))
    return instructions


def make_groups(rnd, program, seed, mix):
    # Walk the loop several times with fresh outcomes
    uops = []
    for _ in range(rnd.randint(5, 10)):
        for pc, kinds in program:
            for number, kind in enumerate(kinds):
                uops.append(RetiredUop(pc, kind, number == len(kinds) - 1, rnd.random() < 0.5,
                                       (pc + 0x800 + 4 * rnd.randrange(4)) & 0xFFFFFFFFFFFF, 0))
    ends = {index + 1 for index, uop in enumerate(uops) if uop.eoi}

    # Cut the retire groups
    groups = []
    rate = mix["rate"]
    index = 0
    while index < len(uops):
        draw = rnd.random()
        if draw < 0.02:
            groups.extend([[] for _ in range(rnd.randint(5, 30))])
            continue
        if draw < 0.10:
            groups.append([])
            continue
        size = rate if rnd.random() < 0.7 else rnd.randint(1, LANES)
        if mix["whole"]:
            # Keep whole instructions in a group where they fit
            fitting = [end - index for end in range(index + 1, index + size + 1) if end in ends]
            size = max(fitting) if fitting else size
        groups.append(uops[index:index + size])
        index += size

    # Number every micro-op so that a line names its own slots
    number = 0
    for group in groups:
        for lane, uop in enumerate(group):
            group[lane] = RetiredUop(uop.pc, uop.kind, uop.eoi, uop.taken, uop.alt_pc,
                                     (seed << 32) | number)
            number += 1
    return groups


# Events between retire groups

@dataclass
class Step:
    group: list
    events: list = field(default_factory=list)
    flush: bool = False
    load: bool = False
    pc: int = 0
    build: bool = True
    enable: bool = True
    purge: bool = False
    hold: bool = False
    reset: bool = False
    accept: bool = True


def schedule(rnd, groups, program, traffic, max_delay, edges=None):
    pcs = [pc for pc, kinds in program]
    jumps = [pc for pc, kinds in program if kinds == [JUMP]]

    def pick_pc():
        draw = rnd.random()
        if draw < 0.08 and jumps:
            return rnd.choice(jumps)
        if draw < 0.14:
            return pcs[0] + 0x40000
        return rnd.choice(pcs)

    steps = []
    state = "stopped"
    build, enable = True, True
    redirect_pc = pcs[0]
    countdown = 0
    purge_steps = []
    counts = {kind: 0 for kind in ["redirect", "miss", "takeover", "purge", "disable", "reset"]}
    queue = list(groups)

    def event_step(events, **control):
        group = []
        if edges is not None and queue and not isinstance(events[0], (InvalidateAll, Halt)):
            if edges.random() < SAME_EDGE:
                group = queue.pop(0)
        steps.append(Step(group, events, build=build, enable=enable, **control))

    # Start at the loop head, as after a miss
    event_step([Miss(pcs[0])], load=True, pc=pcs[0])

    while queue:
        countdown -= 1
        rate = EVENT_RATE[traffic]

        # Let the written lines drain, then reset the core domain and hide the groups of its walk
        # The groups in reset stay empty, because the model tracks instruction boundaries
        # through them and the fill unit does not.
        if edges is not None and len(queue) > WALK_CYCLES + 8 and edges.random() < RESET_RATE:
            steps.extend(Step([], build=build, enable=enable) for _ in range(QUIET))
            hold = edges.randint(*RESET_HOLD)
            steps.append(Step([], [CoreReset(hold, WALK_CYCLES)], build=False, enable=False))
            steps.extend(Step([], build=False, enable=False, reset=True) for _ in range(hold))
            for _ in range(WALK_CYCLES - 1):
                steps.append(Step(queue.pop(0), build=False, enable=False, accept=False))

            # Start where the first group after the walk begins, often inside an instruction
            build, enable = True, True
            state = "stopped"
            pc = queue[0][0].pc if queue[0] and edges.random() < 0.6 else edges.choice(pcs)
            steps.append(Step([], [Miss(pc)], load=True, pc=pc))
            counts["reset"] += 1
            continue

        # Leave a running lookup by a miss
        if state == "running" and countdown <= 0:
            pc = redirect_pc if rnd.random() < 0.7 else pick_pc()
            build = True
            state = "stopped"
            event_step([Miss(pc)], load=True, pc=pc)
            counts["miss"] += 1
        elif state == "disabled" and countdown <= 0:
            redirect_pc = pick_pc()
            enable, build = True, False
            state = "running"
            countdown = rnd.choice([3, 4, 5, rnd.randint(6, 60)])
            event_step([Redirect(redirect_pc), Takeover()], flush=True, load=True, pc=redirect_pc)
            counts["redirect"] += 1
        elif state != "disabled" and EVENT_KINDS[traffic] and rnd.random() < rate:
            kind = rnd.choice(EVENT_KINDS[traffic])
            if kind == "takeover" and state == "running":
                kind = "redirect"
            if kind == "redirect":
                # A redirect to the armed PC still drops the partial line
                redirect_pc = redirect_pc if rnd.random() < 0.25 else pick_pc()
                build = False
                state = "running"
                countdown = rnd.choice([3, 4, 5, rnd.randint(6, 60)])
                event_step([Redirect(redirect_pc), Takeover()], flush=True, load=True, pc=redirect_pc)
            elif kind == "takeover":
                build = False
                state = "running"
                countdown = rnd.choice([4, rnd.randint(6, 80)])
                event_step([Takeover()])
            elif kind == "disable":
                build, enable = False, False
                state = "disabled"
                countdown = rnd.randint(2, 40)
                event_step([Halt()])
            elif kind == "purge":
                # The walk drops the groups from the command until it ends
                delay = max_delay + 2
                walk = rnd.randint(*WALK)
                handshake = edges.randint(*HANDSHAKE) if edges is not None else 0
                event_step([InvalidateAll(delay + walk, handshake)])
                walk += handshake
                purge_steps.append((len(steps) - 1, delay, walk))
                for _ in range(delay + walk - 1):
                    steps.append(Step(queue.pop(0) if queue else [], build=build, enable=enable))
                steps.append(Step([], build=build, enable=enable))
            counts[kind] += 1
            continue

        # A group taken into the event's edge may have been the last one
        if queue:
            steps.append(Step(queue.pop(0), build=build, enable=enable))

    # Mark the purge windows on the cycles after each command
    for command, delay, walk in purge_steps:
        for offset in range(delay + walk):
            steps[command + offset].hold = True
            steps[command + offset].purge = offset >= delay
    return steps, counts, [command for command, _, _ in purge_steps]


def write_stream(path, steps, delays):
    with open(path, "w") as out:
        out.write(f"W {len(delays)} " + " ".join(str(delay) for delay in delays) + "\n")
        previous = Step([])
        for cycle in range(len(steps) + 1):
            group = steps[cycle].group if cycle < len(steps) else []
            control = steps[cycle - 1] if cycle > 0 else previous
            own = steps[cycle] if cycle < len(steps) else Step([])
            out.write(f"C {len(group)} {int(control.flush)} {int(control.load)} {control.pc:x} "
                      f"{int(control.build)} {int(control.enable)} {int(control.purge)} "
                      f"{int(control.hold)} {int(own.reset)} {int(own.accept)}\n")
            for uop in group:
                out.write(f"{uop.pc:x} {uop.kind} {int(uop.eoi)} {int(uop.taken)} "
                          f"{uop.alt_pc:x} {uop.value:x}\n")


# Readings that explain known misses

class LatchedRestart(FillUnit):
    # After invalidate-all, wait for the PC of the last miss or redirect rather than a resync PC

    def _latch(self, pc):
        super()._latch(pc)
        self.latched = self.start_pc

    def _invalidate(self, walk, handshake):
        super()._invalidate(walk, handshake)
        self.start_pc = getattr(self, "latched", self.start_pc)


class ResyncRestart(FillUnit):
    # After invalidate-all, wait for the start PC as the last resync left it

    def _invalidate(self, walk, handshake):
        start_pc = self.start_pc
        super()._invalidate(walk, handshake)
        self.start_pc = start_pc


class EdgeDrop(FillUnit):
    # Take a redirect or a miss before the group at its edge and drop that group, as release 2.1 does

    def __init__(self, *args, **options):
        super().__init__(*args, **options)
        self.group_first = False
        self.flushed = False

    def _event(self, item):
        self._wake()
        if self.ready_at is None:
            if isinstance(item, Redirect):
                self.flushed = True
            elif isinstance(item, Miss):
                self.flushed |= self._miss_taken(item.pc)
        super()._event(item)

    def _group(self, item, number, instructions):
        if self.flushed:
            self.flushed = False
            item = []
        super()._group(item, number, instructions)


class WalkBoundary(FillUnit):
    # Take the first micro-op accepted after a reset walk as an instruction start, as release 2.1 does

    def _assemble(self, stream):
        instructions = super()._assemble(stream)
        cycle, ready, current, boundary = 0, None, None, True
        for number, item in enumerate(stream):
            if isinstance(item, CoreReset):
                ready = cycle + item.hold + item.walk
            if not isinstance(item, list):
                continue
            cycle += 1
            if ready is None:
                continue
            if cycle - 1 < ready:
                boundary = True
                continue
            for lane, uop in enumerate(item):
                if boundary:
                    current = RetiredInstruction(uop.pc)
                current.uops.append(uop)
                instructions[number, lane] = (current, boundary)
                boundary = uop.eoi
        return instructions


class EdgeDropWalkBoundary(EdgeDrop, WalkBoundary):
    pass


def complete_rest(uops):
    # Count only the instructions that end inside the rest
    last = max([index for index, uop in enumerate(uops) if uop.eoi], default=-1)
    return REST_CHECK(uops[:last + 1])


REST_CHECK = lowick_model.holds_line_end


@contextmanager
def rest_check(check):
    lowick_model.holds_line_end = check or REST_CHECK
    try:
        yield
    finally:
        lowick_model.holds_line_end = REST_CHECK


# The restart reading of each release is the other release's restart PC
RESTART = {"2.0": LatchedRestart, "2.1": ResyncRestart}


def readings(release):
    # Release 2.2 is read against the edge order and walk boundaries of release 2.1
    if release == "2.2":
        return {
            "edge-drop": (EdgeDrop, None),
            "walk-boundary": (WalkBoundary, None),
            "edge-drop+walk-boundary": (EdgeDropWalkBoundary, None),
        }
    return {
        "restart": (RESTART[release], None),
        "group-rest": (FillUnit, complete_rest),
        "restart+group-rest": (RESTART[release], complete_rest),
    }


MISSES = {"2.0": HERE / "known_misses.txt", "2.1": HERE / "known_misses_2_1.txt",
          "2.2": HERE / "known_misses_2_2.txt"}


# Comparison

@dataclass
class Outcome:
    seed: int
    traffic: str
    compared: int = 0
    written: int = 0
    held_written: int = 0
    held_dropped: int = 0
    double_written: int = 0
    double_dropped: int = 0
    purged: int = 0
    reset: int = 0
    ring: int = 0
    events: dict = field(default_factory=dict)
    reading: str = ""
    problems: list = field(default_factory=list)


def read_results(path):
    valid, writes, errors, end = {}, [], [], None
    with open(path) as results:
        for text in results:
            parts = text.split()
            if parts[0] == "V":
                valid[int(parts[1])] = parts[2] == "1"
            elif parts[0] == "L":
                words = [int(word, 16) for word in parts[3:7]]
                uops = [int(word, 16) for word in parts[7:]]
                writes.append((int(parts[1]), int(parts[2], 16), words, uops))
            elif parts[0] == "ERROR":
                errors.append(text.strip())
            elif parts[0] == "END":
                end = int(parts[2])
    return valid, writes, errors, end


def compare(seed, traffic, steps, counts, commands, max_delay, simulator, work, release, slots,
            unit=FillUnit, name=None):
    outcome = Outcome(seed, traffic, events=counts)
    stream = []
    for step in steps:
        stream.extend(step.events)
        stream.append(step.group)
    resets = [number for number, step in enumerate(steps)
              if any(isinstance(event, CoreReset) for event in step.events)]
    path = work / f"{name or f'seed{seed}'}.txt"
    rnd = random.Random(seed * 7919)
    delays = [rnd.randint(1, max_delay) for _ in range(len(steps))]
    write_stream(path, steps, delays)

    # Run the harness
    run = subprocess.run([str(simulator), f"+stream={path}"], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, timeout=300)
    results = Path(f"{path}.out")
    if run.returncode != 0 or not results.exists():
        outcome.problems.append(f"harness exited with {run.returncode}: {run.stdout[-300:]}")
        return outcome
    valid, writes, errors, end = read_results(results)
    if end is None:
        outcome.problems.append("harness output has no END line")
        return outcome
    outcome.problems.extend(errors)

    # Refuse a harness that was compiled for another line size
    sizes = {len(uops) for _, _, _, uops in writes}
    if sizes - {slots}:
        outcome.problems.append(f"harness writes lines of {min(sizes)} slots, not {slots}")
        return outcome

    # Every finished line of the model
    result = unit(None, slots=slots, buffers=10 ** 6, release=release).run(stream)
    finished = [line for line in result.lines]
    ring = [line for line, reason in result.dropped if reason == "branch ring"]
    finished += [line for line, reason in result.dropped
                 if reason == "invalidate" and line.exit is not None]
    finished += ring

    # A line that the core reset caught before its write may or may not have been written
    caught = [line for line, reason in result.dropped if reason == "reset" and line.exit is not None]
    finished += caught
    by_slots = {(line.start_pc, tuple(line.slots)): line for line in finished}
    ring_keys = {(line.start_pc, tuple(line.slots)) for line in ring}
    caught_keys = {(line.start_pc, tuple(line.slots)) for line in caught}
    step_of = {}
    for number, step in enumerate(steps):
        for uop in step.group:
            step_of[uop.value & UOP_MASK] = number
    finishing = {}
    for line in finished:
        finishing.setdefault(line.cycle, []).append(line)

    # Match each written line to a model line
    written = {}
    for cycle, pc, words, uops in writes:
        length = ((words[3] >> 59) & 0xF) + 1
        try:
            line = Line.from_words(pc, words, uops)
        except ValueError as error:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} has a bad metadata word ({error})")
            continue
        key = (pc, tuple(uops[:length]))
        model = by_slots.get(key)
        if model is None:
            outcome.problems.append(f"cycle {cycle}: written line {pc:#x} of {length} slots, exit "
                                    f"{line.exit:#x} is not a model line")
            continue
        if key in ring_keys:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} holds the fifth branch of a group "
                                    f"and was written")
        if key in written:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} written twice")
        written[key] = cycle
        if line != model:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} differs from the model: "
                                    f"{line} against {model}")
        expected = model.meta_words()
        for bank in range(3):
            if bank < len(model.branches) and words[bank] != expected[bank]:
                outcome.problems.append(f"cycle {cycle}: line {pc:#x} bank {bank} word "
                                        f"{words[bank]:#x}, model {expected[bank]:#x}")
        if words[3] != expected[3]:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} bank 3 word {words[3]:#x}, "
                                    f"model {expected[3]:#x}")
        if cycle < model.cycle + 2:
            outcome.problems.append(f"cycle {cycle}: line {pc:#x} written before its finishing "
                                    f"group at cycle {model.cycle}")
        for command in commands:
            if model.cycle < command and cycle > command:
                outcome.problems.append(f"cycle {cycle}: line {pc:#x} finished before the "
                                        f"invalidate-all of cycle {command + 1} and written after it")
        for reset in resets:
            if model.cycle < reset and cycle > reset:
                outcome.problems.append(f"cycle {cycle}: line {pc:#x} finished before the "
                                        f"core reset of cycle {reset + 1} and written after it")

    # Account for every model line that was not written
    for line in finished:
        key = (line.start_pc, tuple(line.slots))
        outcome.compared += 1
        first = step_of[line.slots[0]]
        held = any(valid.get(cycle, False) for cycle in range(first + 1, line.cycle + 2))
        others = [other for other in finishing.get(first, []) if other is not line]
        double = len(others) >= 2
        if key in ring_keys:
            outcome.ring += 1
            continue
        if key in written:
            outcome.written += 1
            outcome.held_written += held
            outcome.double_written += double and not held
            continue
        if key in caught_keys:
            outcome.reset += 1
            continue
        if any(line.cycle < command for command in commands):
            outcome.purged += 1
        elif held:
            outcome.held_dropped += 1
        elif double:
            outcome.double_dropped += 1
        else:
            outcome.problems.append(f"line {line.start_pc:#x} of {line.length} slots (groups {first} "
                                    f"to {line.cycle}) was lost with no line waiting")
    return outcome


def run_variant(seed, simulator, work, release, slots, edges):
    rnd = random.Random(seed)
    traffic = TRAFFIC[seed % len(TRAFFIC)]
    mix = {
        "dense": rnd.choice([0.0, 0.0, 0.2, 0.5]),
        "oversize": rnd.choice([0.0, 0.03, 0.1]),
        "jumps": rnd.choice([0.03, 0.06, 0.12]),
        "rate": rnd.choice([2, 3, 4, 6, 8, 8]),
        "whole": rnd.random() < 0.4,
    }
    max_delay = rnd.choice([1, 2, 4, 8, 12])
    program = make_program(rnd, 0x100000 + 0x10000 * (seed % 4096), mix, slots)
    groups = make_groups(rnd, program, seed, mix)
    extra = random.Random(seed * 104729 + 22) if edges else None
    steps, counts, commands = schedule(rnd, groups, program, traffic, max_delay, extra)
    name = f"seed{seed}e" if edges else f"seed{seed}"
    outcome = compare(seed, traffic, steps, counts, commands, max_delay, simulator, work, release,
                      slots, name=name)

    # Name a reading of the interface under which a failing seed passes
    if outcome.problems:
        for reading, (unit, check) in readings(release).items():
            with rest_check(check):
                trial = compare(seed, traffic, steps, counts, commands, max_delay, simulator,
                                work, release, slots, unit, name)
            if not trial.problems:
                outcome.reading = reading
                break
    return outcome


def run_seed(seed, simulator, work, release, slots):
    outcome = run_variant(seed, simulator, work, release, slots, edges=False)
    if release != "2.2":
        return outcome

    # Run release 2.2 on the draw of release 2.1 and again with the new edges
    edged = run_variant(seed, simulator, work, release, slots, edges=True)
    for name in ("compared", "written", "held_written", "held_dropped", "double_written",
                 "double_dropped", "purged", "reset", "ring"):
        setattr(outcome, name, getattr(outcome, name) + getattr(edged, name))
    outcome.events = {kind: count + edged.events.get(kind, 0) for kind, count in outcome.events.items()}
    failing = [variant.reading for variant in (outcome, edged) if variant.problems]
    outcome.reading = "/".join(dict.fromkeys(failing)) if all(failing) else ""
    outcome.problems += [f"edges: {problem}" for problem in edged.problems]
    return outcome


def read_misses(path):
    misses = {}
    if path.exists():
        for text in path.read_text().splitlines():
            text = text.split("#", 1)[0].strip()
            if text:
                seed, _, cause = text.partition(" ")
                misses[int(seed)] = cause.strip()
    return misses


def write_misses(path, draw, outcomes):
    with open(path, "a") as out:
        for outcome in sorted(outcomes, key=lambda outcome: outcome.seed):
            if outcome.problems:
                reading = outcome.reading or "open"
                out.write(f"{outcome.seed} {reading}: {outcome.traffic}, {outcome.problems[0]}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the fill unit fuzz against the reference model")
    parser.add_argument("--sim", required=True, type=Path, help="compiled harness")
    parser.add_argument("--draw", choices=sorted(DRAWS), default="short")
    parser.add_argument("--seeds", type=int, nargs="*", help="run these seeds instead of the draw")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--release", choices=sorted(MISSES), default="2.0",
                        help="model behaviour and known misses of this release")
    parser.add_argument("--slots", type=int, default=SLOTS,
                        help="slots per line, as the harness was compiled with")
    parser.add_argument("--misses", type=Path, help="known misses, by default the release's list")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--list-misses", type=Path, help="write the failing seeds to this file")
    args = parser.parse_args()

    if args.summary is not None and args.summary.exists():
        args.summary.unlink()
    args.work.mkdir(parents=True, exist_ok=True)
    seeds = args.seeds if args.seeds else DRAWS[args.draw]
    misses_path = args.misses or MISSES[args.release]
    if not misses_path.exists():
        print(f"fill-fuzz: no known-miss list {misses_path}")
        return 1
    misses = read_misses(misses_path)
    began = time.time()
    print(f"fill-fuzz: release {args.release}, {args.slots} slots, {len(seeds)} seeds of the "
          f"{args.draw} draw on {args.jobs} jobs, known misses from {misses_path.name}", flush=True)

    # Run the seeds
    outcomes = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_seed, seed, args.sim, args.work, args.release, args.slots)
                   for seed in seeds]
        for future in futures:
            outcome = future.result()
            outcomes.append(outcome)
            if outcome.problems:
                label = "known miss" if outcome.seed in misses else "FAIL"
            else:
                label = "stale miss" if outcome.seed in misses else "pass"
            if outcome.reading:
                label += f" (passes under the {outcome.reading} reading)"
            print(f"seed {outcome.seed:5d} {outcome.traffic:8s} {outcome.compared:4d} lines "
                  f"{outcome.written:4d} written  {label}", flush=True)
            for problem in outcome.problems[:4]:
                print(f"    {problem}", flush=True)

    # Sum up by traffic kind
    print(f"{'traffic':10s} {'seeds':>5s} {'lines':>6s} {'written':>7s} {'(a) kept':>8s} "
          f"{'(a) drop':>8s} {'(c) kept':>8s} {'(c) drop':>8s} {'purged':>6s} {'reset':>5s} "
          f"{'ring':>5s} {'events':>6s}")
    for traffic in TRAFFIC:
        group = [outcome for outcome in outcomes if outcome.traffic == traffic]
        if not group:
            continue
        events = sum(sum(outcome.events.values()) for outcome in group)
        print(f"{traffic:10s} {len(group):5d} {sum(o.compared for o in group):6d} "
              f"{sum(o.written for o in group):7d} {sum(o.held_written for o in group):8d} "
              f"{sum(o.held_dropped for o in group):8d} {sum(o.double_written for o in group):8d} "
              f"{sum(o.double_dropped for o in group):8d} {sum(o.purged for o in group):6d} "
              f"{sum(o.reset for o in group):5d} {sum(o.ring for o in group):5d} {events:6d}")

    failed = [o.seed for o in outcomes if o.problems and o.seed not in misses]
    known = [o.seed for o in outcomes if o.problems and o.seed in misses]
    stale = [o.seed for o in outcomes if not o.problems and o.seed in misses]
    for seed in known:
        print(f"known miss: seed {seed}: {misses[seed]}")
    for seed in stale:
        print(f"listed miss now passes, remove it from the list: seed {seed}")
    compared = sum(o.compared for o in outcomes)
    failures = len(failed) + len(stale)
    summary = (f"fill-fuzz {args.draw}: {len(outcomes)} seeds, release {args.release}, "
               f"{args.slots} slots, {compared} lines compared, "
               f"{failures} failures, {len(known)} known misses, {time.time() - began:.0f} s")
    print(summary)
    if compared == 0:
        print("fill-fuzz: no line was compared")
        failures += 1
    passed = len(outcomes) - len(failed) - len(known) - len(stale)
    print(f"fill-fuzz: {passed} passed, {failures} failed")
    if args.summary is not None:
        args.summary.write_text(summary + "\n")
    if args.list_misses is not None:
        write_misses(args.list_misses, args.draw, outcomes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
