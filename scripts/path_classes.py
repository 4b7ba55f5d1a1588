#!/usr/bin/env python3
"""Setup path classes"""

import argparse
import re
import sys

# Classes of the 1 GHz grade, first match wins
CLASSES = [
    ("slot clock-gate enables", None, r"slot_gate\.u_cell/ENA$"),
    ("ring clock-gate enables", None, r"ring_gate\.u_cell/ENA$"),
    ("line header clock-gate enables", None, r"(head|exit)_gate\.u_cell/ENA$"),
    ("other fill clock-gate enables", r"^u_fill\.", r"_gate\.u_cell/ENA$"),
    ("drop decision", None, r"^u_fill\.finished\b"),
    ("statistics counters", None, r"^u_ctrl\.g_counter\[\d+\]\.value"),
    ("line buffer to slot banks", None, r"^u_storage\.g_slot\[\d+\]\.u_slot\.u_ram/"),
    ("exe_redirect paths", r"^exe_redirect_", None),
    ("tag address (response, next line)", None, r"^u_storage\.g_tag\[\d+\]\.u_tag\.u_ram/addr_in"),
    ("tag read to pred_req_valid", None, r"^pred_req_valid$"),
    ("packet registers to dec_ ports", None, r"^dec_"),
    ("other fill unit paths", r"^u_fill\.", None),
    ("other fill unit endpoints", None, r"^u_fill\."),
    ("other paths", None, None),
]


def classify(start, end):
    for name, start_rule, end_rule in CLASSES:
        if start_rule and not re.search(start_rule, start):
            continue
        if end_rule and not re.search(end_rule, end):
            continue
        return name
    return "other paths"


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints into the path classes")
    parser.add_argument("paths", help="the endpoint file of flow/path_classes.tcl")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    # Read the endpoints
    counts = {name: [0, 0, None] for name, _, _ in CLASSES}
    wires = None
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# wires:"):
                wires = line.split(":", 1)[1].strip()
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_classes: {args.paths}:{number}: cannot read '{line.strip()}'")
            slack = float(fields[0])
            entry = counts[classify(fields[1], fields[2])]
            entry[0] += 1
            entry[1] += slack < 0
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
    if wires is None:
        sys.exit(f"path_classes: {args.paths} has no wires line")

    # Write the table
    lines = [f"wires: {wires}", f"{'class':34} {'endpoints':>9} {'failing':>8} {'worst (ps)':>10}"]
    for name, _, _ in CLASSES:
        total, failing, worst = counts[name]
        shown = "--" if worst is None else f"{worst:+.1f}"
        lines.append(f"{name:34} {total:9d} {failing:8d} {shown:>10}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
