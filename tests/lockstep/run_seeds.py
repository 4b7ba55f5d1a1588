#!/usr/bin/env python3
# Lockstep seed runner

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COUNTS = re.compile(r"^lockstep: counts (.*)$")
RELEASE_COUNTS = re.compile(r"^lockstep: release counts (.*)$")
CASE_COUNT = re.compile(r"^lockstep: fixed case (\S+) differed in (\d+) cycles$")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds += range(int(first), int(last) + 1)
        else:
            seeds.append(int(part))
    return seeds


def run_seed(args, seed, forced=False):
    log = Path(args.work) / (f"seed{seed}_forced.log" if forced else f"seed{seed}.log")
    command = [args.sim, f"+seed={seed}", f"+cycles={args.cycles}", f"+directed={args.directed}",
               "+progress=50000", "+verilator+error+limit+1000"]
    if args.relaxed:
        command.append("+relaxed")
    if forced:
        command.append("+force_decisions")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = log.read_text(errors="replace")
    passed = re.search(r"^LOCKSTEP PASS$", text, re.MULTILINE) is not None
    traced = re.search(r"^LOCKSTEP TRACED$", text, re.MULTILINE) is not None
    failed = re.search(r"^LOCKSTEP FAIL$", text, re.MULTILINE) is not None
    errors = [line for line in text.splitlines() if "%Error" in line]
    if passed and not failed and not errors and status == 0:
        verdict = "PASS"
    elif traced and args.release_check and not failed and not errors and status == 0:
        verdict = "TRACED"
    elif failed:
        verdict = "FAIL"
    else:
        verdict = f"BROKEN (exit {status}, no verdict line)"
    counts = {}
    for line in text.splitlines():
        for pattern in (COUNTS, RELEASE_COUNTS):
            match = pattern.match(line)
            if match:
                counts.update({name: int(value) for name, value in (item.split("=") for item in match.group(1).split())})
        match = CASE_COUNT.match(line)
        if match:
            counts[f"{match.group(1)} cycles"] = int(match.group(2))
    first = next((line for line in text.splitlines() if "differs at core cycle" in line), "")
    return seed, verdict, counts, first, log, time.time() - started


# Run a seed, and rerun a traced one with the decisions of the fixed cases forced
# The rerun must show no difference at all, so every difference of the first
# run is caused by those decisions.
def run_release_seed(args, seed):
    seed, verdict, counts, first, log, seconds = run_seed(args, seed)
    if args.release_check and "decision_differences" not in counts and not verdict.startswith("BROKEN"):
        verdict = "BROKEN (no release counts line)"
    if verdict != "TRACED":
        return seed, verdict, counts, first, log, seconds
    _, forced, forced_counts, forced_first, _, forced_seconds = run_seed(args, seed, forced=True)
    counts["forced_reruns"] = 1
    if forced == "PASS":
        note = (f"{counts['port_episodes']} port and {counts['fill_episodes']} fill output differences, "
                f"decisions first differed at cycle {counts['first_decision']}; none with the decisions forced")
        return seed, "TRACED", counts, note, log, seconds + forced_seconds
    if forced == "FAIL":
        counts["untraced"] = counts.get("untraced", 0) + forced_counts.get("untraced", 0)
        return seed, "FAIL", counts, "with the decisions forced: " + forced_first.strip(), log, seconds + forced_seconds
    return seed, f"{forced} in the forced rerun", counts, forced_first, log, seconds + forced_seconds


def main():
    parser = argparse.ArgumentParser(description="Run the lockstep testbench over seeds")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--directed", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", required=True)
    parser.add_argument("--relaxed", action="store_true")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--name", default="lockstep")
    parser.add_argument("--release-check", action="store_true",
                        help="trace every difference to a fixed case, with a forced rerun")
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    seeds = seed_list(args.seeds)
    print(f"{args.name}: {len(seeds)} seeds of {args.cycles} random and {args.directed} directed cycles, "
          f"{args.jobs} at a time, logs in {args.work}", flush=True)

    totals = {}
    verdicts = {}
    firsts = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for seed, verdict, counts, first, log, seconds in pool.map(lambda s: run_release_seed(args, s), seeds):
            verdicts[seed] = verdict
            firsts[seed] = first
            for name, value in counts.items():
                if not name.startswith("first_"):
                    totals[name] = totals.get(name, 0) + value
            summary = f"{counts['cycles']} cycles" if counts else ""
            print(f"{args.name}: seed {seed}: {verdict} {summary} in {seconds:.1f} s"
                  + (f"\n    {first.strip()}" if first else ""), flush=True)

    passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
    traced = sum(1 for verdict in verdicts.values() if verdict == "TRACED")
    failed = sum(1 for verdict in verdicts.values() if verdict == "FAIL")
    differed = sum(1 for seed in seeds if verdicts[seed] == "FAIL" and firsts[seed])
    broken = len(seeds) - passed - traced - failed
    print(f"{args.name}: totals " + ", ".join(f"{name.replace('_', ' ')} {value}" for name, value in totals.items()))
    if args.release_check:
        print(f"{args.name}: {passed} passed without a difference, {traced} with every difference traced, "
              f"{failed} failed, {broken} without a verdict")
    else:
        print(f"{args.name}: {passed} passed, {failed} failed, {broken} without a verdict")
    if broken:
        return 1
    if args.expect == "pass":
        return 0 if failed == 0 else 1
    if differed == 0:
        print(f"{args.name}: no seed found a port difference on the changed RTL, so the check missed it")
        return 1
    print(f"{args.name}: the changed RTL failed as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
