#!/usr/bin/env python3
# Hold cell breakdown

import argparse
import ast
import collections
import os
import re
import subprocess
import sys

CLASSES = [
    "scan link",
    "scan port",
    "scan enable",
    "input port to flop",
    "SRAM read data to flop",
    "flop to SRAM input",
    "reset and crossing",
    "flop to flop",
]


def classify(sinks, sources):
    kinds = {sink.split()[0] for sink in sinks}
    starts = set(sources)
    if "SI" in kinds:
        if any(start.startswith("port:scan_in") for start in starts):
            return "scan port"
        return "scan link"
    if "SE" in kinds:
        return "scan enable"
    if any(sink.startswith("port scan_out") for sink in sinks):
        return "scan port"
    if kinds <= {"macro", "port"} and "macro" in kinds:
        return "flop to SRAM input"
    if any(start.startswith("port:") and re.search(r"_rst_n$", start) for start in starts):
        return "reset and crossing"
    if "reset" in starts:
        return "reset and crossing"
    if any(start.startswith("port:") for start in starts):
        return "input port to flop"
    if "macro" in starts:
        return "SRAM read data to flop"
    if "flop" in starts or "deep" in starts:
        return "flop to flop"
    raise ValueError(f"no class for sinks {sorted(kinds)} and sources {sorted(starts)}")


def list_stage(args, stage):
    out = os.path.join(args.work, f"{stage}.txt")
    database = os.path.join(args.results, f"{stage}.odb")
    sdc = os.path.join(args.results, f"{stage}.sdc")
    for path in (database, sdc):
        if not os.path.exists(path):
            sys.exit(f"hold_breakdown: {path} is missing")
    env = dict(os.environ, FLOW_SETTINGS=args.settings, HOLD_DB=database, HOLD_SDC=sdc, HOLD_OUT=out)
    print(f"hold_breakdown: listing the hold cells of {stage}", flush=True)
    with open(os.path.join(args.work, f"{stage}.log"), "w") as log:
        result = subprocess.run([args.exe, "-no_init", "-threads", str(args.threads), "-exit",
                                 "flow/hold_cells.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"hold_breakdown: the listing of {stage} failed, see {args.work}/{stage}.log")
    cells = {}
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = re.findall(r"\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}|\S+", line.strip())
            if len(fields) != 6:
                sys.exit(f"hold_breakdown: {out}:{number} has {len(fields)} fields, not 6")
            name, master, sinks, sources, slack, pin = fields
            cells[name] = (master, tcl_list(fields[2]), tcl_list(fields[3]), slack, pin)
    return cells


def tcl_list(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    items = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    return [braced or bare for braced, bare in items]


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        master = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and master:
                    areas[master] = float(found.group(1)) * float(found.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # List every stage and find where each cell came in
    stages = {stage: list_stage(args, stage) for stage in args.stages}
    final = stages[args.stages[-1]]
    areas = cell_areas(args.lef)
    first_seen = {}
    for name in final:
        first_seen[name] = next(stage for stage in args.stages if name in stages[stage])

    # Count by class and stage
    table = collections.defaultdict(lambda: collections.Counter())
    area = collections.Counter()
    masters = collections.Counter()
    worst = collections.defaultdict(dict)
    resized = collections.Counter()
    for name, (master, sinks, sources, slack, pin) in final.items():
        if not name.startswith("hold"):
            resized[re.sub(r"[0-9]+$", "", name)] += 1
            continue
        if master not in areas:
            sys.exit(f"hold_breakdown: no size for {master}")
        kind = classify(sinks, sources)
        table[kind][first_seen[name]] += 1
        area[kind] += areas[master]
        masters[master] += 1
        if slack not in ("", "{}"):
            value = float(slack)
            if pin not in worst[kind] or value < worst[kind][pin]:
                worst[kind][pin] = value

    # Write the table
    lines = []
    header = ["class"] + args.stages + ["total", "area_um2"]
    lines.append("  ".join(f"{item:>24}" if index == 0 else f"{item:>10}" for index, item in enumerate(header)))
    totals = collections.Counter()
    for kind in CLASSES:
        counts = [table[kind][stage] for stage in args.stages]
        totals.update({stage: table[kind][stage] for stage in args.stages})
        row = [kind] + counts + [sum(counts), f"{area[kind]:.1f}"]
        lines.append("  ".join(f"{item:>24}" if index == 0 else f"{item:>10}" for index, item in enumerate(row)))
    row = ["all"] + [totals[stage] for stage in args.stages] + [sum(totals.values()), f"{sum(area.values()):.1f}"]
    lines.append("  ".join(f"{item:>24}" if index == 0 else f"{item:>10}" for index, item in enumerate(row)))
    lines.append("")
    lines.append("existing cells that the hold repair resized to hold cells, by name: " +
                 (", ".join(f"{prefix}* {count}" for prefix, count in sorted(resized.items())) or "none"))
    lines.append("inserted cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append("")
    lines.append("worst endpoints behind hold cells, slack in ps at the final stage")
    for kind in CLASSES:
        for pin, value in sorted(worst[kind].items(), key=lambda item: item[1])[:3]:
            lines.append(f"  {kind:24} {value:8.1f}  {pin}")
    # Sum the inserted cells' power beside the block's
    # The reports use the timer's default switching activity.
    final_stage = args.stages[-1]
    lines.append("")
    lines.append("power at the final stage, default activity, W: corner, block total, hold cells total, hold cells leakage")
    for corner in ("slow", "fast"):
        block_total = None
        with open(os.path.join(args.work, f"{final_stage}_power_{corner}.rpt")) as handle:
            for line in handle:
                found = re.match(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", line)
                if found:
                    block_total = float(found.group(1))
        if block_total is None:
            sys.exit(f"hold_breakdown: no total in the {corner} power report")
        hold_total = 0.0
        hold_leakage = 0.0
        rows = 0
        with open(os.path.join(args.work, f"{final_stage}_power_{corner}_hold.rpt")) as handle:
            for line in handle:
                found = re.match(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(hold\S*)$", line)
                if found:
                    hold_total += float(found.group(4))
                    hold_leakage += float(found.group(3))
                    rows += 1
        if rows != sum(totals.values()):
            sys.exit(f"hold_breakdown: {rows} hold cells in the {corner} power report, not {sum(totals.values())}")
        lines.append(f"  {corner:5} {block_total:.4e} {hold_total:.4e} ({100 * hold_total / block_total:.2f}%)"
                     f" {hold_leakage:.4e}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
