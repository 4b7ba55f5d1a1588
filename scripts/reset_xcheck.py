#!/usr/bin/env python3
# Reset check inputs

import argparse
import json
import pathlib
import re
import shutil
import sys

RESET_IF = re.compile(r"^\s*(end\s+else\s+)?if\s*\(\s*(reset|rst|reg_reset)\b[^)]*\)\s*begin\b")


def fail(message):
    print(f"reset-xcheck: FAIL {message}")
    sys.exit(1)


def read_design(path):
    try:
        design = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if set(periods) != {"core_clk", "reg_clk"}:
        fail(f"{path} gives clocks {sorted(periods)}, not core_clk and reg_clk")
    return design["files"], periods


def write_list(out, sources, periods):
    lines = list(sources)
    lines.append(f"+core_period_ps={round(periods['core_clk'] * 1000)}")
    lines.append(f"+reg_period_ps={round(periods['reg_clk'] * 1000)}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "sources.f").write_text("\n".join(lines) + "\n")
    print(f"reset-xcheck: wrote {out / 'sources.f'} with {len(sources)} sources")


# Source lists

def sources(args):
    files, periods = read_design(args.design)
    if args.netlist:
        if not pathlib.Path(args.netlist).is_file():
            fail(f"netlist {args.netlist} is missing")
        files = [args.netlist]
    for name in files:
        if not pathlib.Path(name).is_file():
            fail(f"source {name} is missing")
    write_list(pathlib.Path(args.out), [str(pathlib.Path(name).resolve()) for name in files], periods)


# RTL with a reset term removed

def break_reset(args):
    files, periods = read_design(args.design)
    if args.file not in files:
        fail(f"{args.file} is not an RTL file of {args.design}")
    out = pathlib.Path(args.out)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    copies = []
    for name in files:
        target = out / "rtl" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
        copies.append(str(target.resolve()))

    # Drop the assignment from the first reset branch that holds it
    lines = pathlib.Path(args.file).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.signal)}\s*<=\s*[^;]+;\s*$")
    inside = False
    removed = None
    for number, line in enumerate(lines):
        if RESET_IF.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            removed = number
            break
    if removed is None:
        fail(f"no reset assignment of {args.signal} in {args.file}")
    print(f"reset-xcheck: removed line {removed + 1} of {args.file}: {lines[removed].strip()}")
    del lines[removed]
    (out / "rtl" / args.file).write_text("".join(lines))
    write_list(out, copies, periods)


def main():
    parser = argparse.ArgumentParser(description="inputs of the reset check")
    parser.add_argument("--design", default="design.json")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("sources", help="list the RTL, or a netlist, with the clock periods")
    listing.add_argument("--netlist")
    listing.add_argument("--out", required=True)
    broken = commands.add_parser("break", help="copy the RTL with one reset term removed")
    broken.add_argument("--file", default="rtl/lb_ctrl.sv")
    broken.add_argument("--signal", default="ready")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
    else:
        break_reset(args)


if __name__ == "__main__":
    main()
