#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import re
import string
import sys
import tomllib

KIT_CORNERS = {"slow": "SS", "fast": "FF"}


class CheckError(Exception):
    pass


def read_timing(path):
    """Return the worst slacks and each port's slacks of one timing report."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    worst = {}
    ports = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] in ("design", "sdc", "spef"):
            continue
        if len(fields) == 2 and fields[0] in ("setup_ps", "hold_ps"):
            worst[fields[0][:-3]] = float(fields[1])
            continue
        if len(fields) == 6 and fields[0] in ("input", "output") and fields[2] == "setup" and fields[4] == "hold":
            values = [None if value == "none" else float(value) for value in (fields[3], fields[5])]
            ports[(fields[0], fields[1])] = dict(zip(("setup", "hold"), values))
            continue
        raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise CheckError(f"{path}: worst setup, worst hold or the ports are missing, the report is cut short")
    return worst, ports


def read_signoff(path, modes, corners):
    """Return {(mode, corner, check): slack in ps} from sign-off's report.json."""
    try:
        report = json.load(open(path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack", {})
    if slack.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the slack check did not run (status {slack.get('status')!r})")
    figures = report.get("figures", {})
    found = {}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{KIT_CORNERS[corner]}_ns"
                if name not in figures:
                    raise CheckError(f"{path}: no figure {name}")
                found[(mode, corner, check)] = 1000.0 * figures[name]
    return report.get("verdict"), slack.get("status"), found


def compare_timing(args, lines):
    failures = []
    rows = []
    verdict, status, signoff = read_signoff(args.signoff, args.modes, args.corners)
    lines.append(f"sign-off report {args.signoff}: slack check {status}, verdict {verdict}")
    for mode in args.modes:
        for corner in args.corners:
            source, source_ports = read_timing(f"{args.dir}/source_{mode}_{corner}.txt")
            handoff, handoff_ports = read_timing(f"{args.dir}/handoff_{mode}_{corner}.txt")

            # Compare the worst slacks with the source constraints and sign-off
            for check in ("setup", "hold"):
                ours = handoff[check]
                theirs = signoff[(mode, corner, check)]
                rows.append((mode, KIT_CORNERS[corner], check, source[check], ours, theirs))
                if abs(ours - source[check]) > args.sdc_tolerance:
                    failures.append(f"{mode} {corner} {check}: hand-off {ours:.3f} ps against "
                                    f"{source[check]:.3f} ps with the source constraints")
                if abs(ours - theirs) > args.tolerance:
                    failures.append(f"{mode} {corner} {check}: hand-off {ours:.3f} ps against "
                                    f"{theirs:.3f} ps at sign-off, over {args.tolerance:g} ps apart")

            # Compare every port's slack with the source constraints
            if set(source_ports) != set(handoff_ports):
                failures.append(f"{mode} {corner}: the two sessions time different ports")
                continue
            output_loss = 0.0
            inputs_off = 0
            for (direction, port), values in sorted(source_ports.items()):
                for check in ("setup", "hold"):
                    before = values[check]
                    after = handoff_ports[(direction, port)][check]
                    if (before is None) != (after is None):
                        failures.append(f"{mode} {corner} {direction} {port} {check}: timed in one "
                                        f"session only ({before} against {after})")
                        continue
                    if before is None:
                        continue
                    if direction == "input" and abs(after - before) > args.sdc_tolerance:
                        inputs_off += 1
                        failures.append(f"{mode} {corner} input {port} {check}: {after:.3f} ps against "
                                        f"{before:.3f} ps with the source constraints")
                    if direction == "output":
                        if after > before + args.sdc_tolerance:
                            failures.append(f"{mode} {corner} output {port} {check}: {after:.3f} ps, more "
                                            f"optimistic than {before:.3f} ps with the source constraints")
                        output_loss = max(output_loss, before - after)
            lines.append(f"{mode} {KIT_CORNERS[corner]}: {len(source_ports)} ports against the source "
                         f"constraints, {inputs_off} input slacks over {args.sdc_tolerance:g} ps apart, "
                         f"outputs up to {output_loss:.3f} ps more pessimistic")

    lines.append("")
    lines.append(f"{'mode':6s} {'corner':6s} {'check':6s} {'source':>10s} {'hand-off':>10s} {'sign-off':>10s} "
                 f"{'difference':>10s}")
    for mode, corner, check, source, ours, theirs in rows:
        lines.append(f"{mode:6s} {corner:6s} {check:6s} {source:10.3f} {ours:10.3f} {theirs:10.3f} "
                     f"{ours - theirs:+10.3f}")
    lines.append("")
    return failures


def parse_liberty(path):
    """Return the groups of a Liberty file as nested (kind, name, attributes, children)."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\S))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        opening, closing, group, arguments, after, name, value, stray = match.groups()
        if closing:
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif group:
            if after == "{":
                node = (group, arguments.strip().strip('"'), {}, [])
                stack[-1][3].append(node)
                stack.append(node)
            else:
                stack[-1][2].setdefault(group, arguments.strip())
        elif name:
            stack[-1][2][name] = value.strip().strip('"')
        elif stray and stray.strip():
            raise CheckError(f"{path}: unparsed text near {text[position - 1:position + 40]!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: the file ends inside a group")
    return root


def read_lef_ports(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports[name] = direction.group(1).lower() if direction else ""
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not ports or not size:
        raise CheckError(f"{path}: no pins or no SIZE found")
    return ports, float(size.group(1)) * float(size.group(2))


def check_liberty(path, cell_name, lef_ports, die_area, unread, lines):
    failures = []
    root = parse_liberty(path)
    libraries = [node for node in root[3] if node[0] == "library"]
    cells = [node for library in libraries for node in library[3] if node[0] == "cell" and node[1] == cell_name]
    if len(cells) != 1:
        return [f"{path}: {len(cells)} cells named {cell_name}"]
    cell = cells[0]

    # Gather the pins, bus members included
    pins = {}
    for node in cell[3]:
        if node[0] == "pin":
            pins[node[1]] = node
        elif node[0] == "bus":
            for member in node[3]:
                if member[0] == "pin":
                    pins[member[1]] = member

    # Check the area
    area = cell[2].get("area")
    try:
        area = float(area)
    except (TypeError, ValueError):
        area = 0.0
    if area <= 0.0:
        failures.append(f"{path}: {cell_name} has no area")

    # Check the clocks and every port's arcs
    clocks = sorted(name for name, pin in pins.items() if pin[2].get("clock") == "true")
    if not clocks:
        failures.append(f"{path}: no clock pin")
    for clock in clocks:
        kinds = {arc[2].get("timing_type") for arc in pins[clock][3] if arc[0] == "timing"}
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            failures.append(f"{path}: clock {clock} carries no clock tree latency")
    missing = sorted(set(lef_ports) - set(pins))
    extra = sorted(set(pins) - set(lef_ports))
    if missing or extra:
        failures.append(f"{path}: pins differ from the abstract, missing {missing[:5]}, extra {extra[:5]}")
    without = []
    kinds_seen = {}
    for name, pin in sorted(pins.items()):
        if name in clocks:
            continue
        direction = pin[2].get("direction", "")
        if direction != lef_ports.get(name, direction):
            failures.append(f"{path}: {name} is {direction} here and {lef_ports[name]} in the abstract")
        arcs = [arc for arc in pin[3] if arc[0] == "timing" and arc[2].get("related_pin")]
        for kind in {arc[2].get("timing_type", "combinational") for arc in arcs}:
            kinds_seen[(direction, kind)] = kinds_seen.get((direction, kind), 0) + 1
        if not arcs:
            without.append(name)
    unexpected = [name for name in without if name not in unread]
    if unexpected:
        failures.append(f"{path}: {len(unexpected)} ports without a timing arc: {', '.join(unexpected[:8])}")
    lines.append(f"{path}: cell {cell_name}, area {area:.3f} um2 (abstract {die_area:.3f} um2), "
                 f"clocks {', '.join(clocks)}, {len(pins)} pins")
    lines.append(f"  ports by arc kind: " + ", ".join(f"{direction} {kind} {count}"
                                                 for (direction, kind), count in sorted(kinds_seen.items())))
    lines.append(f"  ports without an arc: {len(without)}, of which {len(without) - len(unexpected)} are "
                 f"unread inputs of the sign-off configuration")
    return failures


def read_configs(path, variables=None):
    """The configuration and every file it includes, relative to the project root"""
    config = tomllib.load(open(path, "rb"))

    # Fill in the variables of an include, the including file's first
    variables = {**{name: str(value) for name, value in config.get("vars", {}).items()}, **(variables or {})}
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    parts = [config]
    for name in included:
        try:
            name = string.Template(name).substitute(variables)
        except (KeyError, ValueError) as error:
            raise CheckError(f"{path}: include {name} names no variable of [vars] ({error})")
        parts += read_configs(name, variables)
    return parts


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the source and sign-off.")
    parser.add_argument("--dir", required=True, help="folder of the timing reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(KIT_CORNERS))
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's slack check")
    parser.add_argument("--liberty", nargs="+", required=True, help="hand-off timing views")
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the unread inputs")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps allowed against sign-off")
    parser.add_argument("--sdc-tolerance", type=float, default=1.0, help="ps allowed against the source SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        print("handoff_check: comparing timing with the source constraints and sign-off", flush=True)
        failures += compare_timing(args, lines)
        print("handoff_check: reading the timing views", flush=True)
        unread = {name for config in read_configs(args.config) for entry in config.get("allow", [])
                  if entry.get("what") == "unread_input" for name in entry.get("names", [])}
        lef_ports, die_area = read_lef_ports(args.lef)
        for path in args.liberty:
            failures += check_liberty(path, args.cell, lef_ports, die_area, unread, lines)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("handoff_check: " + (f"FAIL ({len(failures)} failures)" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
