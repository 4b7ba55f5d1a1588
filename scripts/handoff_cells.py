#!/usr/bin/env python3
# Cell table of the hand-off

import argparse
import re
import sys

ROWS = ["LVT", "RVT", "SLVT", "macros", "physical", "other"]
STAGES = {
    "3_place": "placement, with port buffers and design repair",
    "4_cts": "clock tree, with timing repair",
    "5_1_grt": "global route, with timing repair",
    "5_route": "detailed route and fill cells",
    "5_4_eco": "post-route ECO",
    "6_final": "final database",
    "eco1": "release 1.1 functional ECO, with its repairs",
    "eco2": "release 2.1 ECO, all-layer method, 48 new cells",
}


class TableError(Exception):
    pass


def read_report(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if len(lines) < len(ROWS) + 5:
        raise TableError(f"{path}: {len(lines)} lines, too short for a cell report")

    # Read the title and the column heads
    title = re.match(r"instances by Vt \((.+)\): (\S+)$", lines[0])
    if not title:
        raise TableError(f"{path}: unparsed title {lines[0]!r}")
    if lines[1].split() != ["class", "instances", "sequential", "share"]:
        raise TableError(f"{path}: unparsed column heads {lines[1]!r}")
    report = {"stage": title.group(1), "design": title.group(2), "counts": {}, "off_list": {}}

    # Read one row a class, then the total
    for number, row in enumerate(ROWS, 3):
        fields = lines[number - 1].split()
        if len(fields) not in (3, 4) or fields[0] != row or not fields[1].isdigit():
            raise TableError(f"{path}:{number}: unparsed row {lines[number - 1]!r}, expected {row}")
        report["counts"][row] = int(fields[1])
    total = lines[len(ROWS) + 2].split()
    if len(total) != 3 or total[0] != "total" or not total[1].isdigit():
        raise TableError(f"{path}:{len(ROWS) + 3}: unparsed total {lines[len(ROWS) + 2]!r}")
    report["total"] = int(total[1])
    if report["total"] != sum(report["counts"].values()):
        raise TableError(f"{path}: total {report['total']} is not the sum of the rows")

    # Read the share, the off-list cells and the verdict
    share = re.match(r"SLVT share of standard cells .*: ([0-9.]+)% \(cap ([0-9.]+)%\)$", lines[len(ROWS) + 3])
    if not share:
        raise TableError(f"{path}: unparsed SLVT share {lines[len(ROWS) + 3]!r}")
    report["share"] = float(share.group(1))
    report["cap"] = float(share.group(2))
    for number, line in enumerate(lines[len(ROWS) + 4:-1], len(ROWS) + 5):
        cell = re.match(r"off-list: (\S+) x(\d+)$", line)
        if not cell:
            raise TableError(f"{path}:{number}: unparsed line {line!r}")
        report["off_list"][cell.group(1)] = int(cell.group(2))
    verdict = re.match(r"cell_report: (PASS|FAIL: .*)$", lines[-1])
    if not verdict:
        raise TableError(f"{path}: no verdict line, the report is cut short")
    report["verdict"] = verdict.group(1)
    if sum(report["off_list"].values()) != report["counts"]["other"]:
        raise TableError(f"{path}: off-list lines do not add up to the 'other' row")
    return report


def stage_key(report):
    if report["stage"] in STAGES:
        return [list(STAGES).index(report["stage"])]
    return [len(STAGES)] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", report["stage"])]


def table(reports):
    heads = ["stage", "step", "LVT", "RVT", "SLVT", "macros", "physical", "total", "SLVT share", "off-list"]
    rows = []
    for report in reports:
        counts = report["counts"]
        rows.append([report["stage"], STAGES.get(report["stage"], "")]
                    + [f"{counts[name]:,}" for name in ROWS[:5]]
                    + [f"{report['total']:,}", f"{report['share']:.2f}%", str(counts["other"])])
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Gather the per-stage cell reports into one table.")
    parser.add_argument("reports", nargs="+", help="cell reports of the stages (FLOW_WORK/cells/*.txt)")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    # Read every stage's report
    reports = []
    try:
        for path in args.reports:
            print(f"handoff_cells: reading {path}", flush=True)
            reports.append(read_report(path))
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"handoff_cells: FAIL: {error}", file=sys.stderr)
        return 2
    reports.sort(key=stage_key)

    # Write the table with its notes
    failed = [report for report in reports if report["verdict"] != "PASS"]
    cap = reports[0]["cap"]
    lines = ["Cells by stage", "==============", "",
             "Instances of the block by threshold voltage after each stage of the layout flow.",
             f"The SLVT share counts standard cells only, with macros and physical cells (taps, ties, fill)",
             f"aside, and its cap is {cap:.0f}%. Off-list counts instances of cells outside the product's",
             "cell subset, and must be 0 at every stage.", ""]
    lines += table(reports)
    lines.append("")
    for report in reports:
        for cell, count in sorted(report["off_list"].items()):
            lines.append(f"Off-list after {report['stage']}: {cell} x{count}.")
    if failed:
        lines.append("Stages that fail the cell check: "
                     + "; ".join(f"{report['stage']} ({report['verdict'][6:]})" for report in failed) + ".")
    else:
        lines.append(f"Every stage passed the cell check ({len(reports)} stages).")
    lines += ["", "Generated by scripts/handoff_cells.py from the flow's per-stage cell reports."]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    print(f"handoff_cells: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
