#!/usr/bin/env python3
# Connection list applied to a netlist

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class ApplyError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_connections(path):
    steps = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "connect" and len(fields) == 4:
            steps.append(("connect", fields[1], fields[2], fields[3]))
        elif fields[0] == "tie" and len(fields) == 3:
            steps.append(("tie", fields[1], fields[2], None))
        else:
            raise ApplyError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not steps:
        raise ApplyError(f"{path} holds no connection")
    return steps


def main():
    parser = argparse.ArgumentParser(description="Apply a connection list to a flat netlist as text.")
    parser.add_argument("netlist")
    parser.add_argument("connections")
    parser.add_argument("--tie-net", help="net that a tie line joins")
    parser.add_argument("--prefix", default="eco2_", help="start of the names of new nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()
    steps = read_connections(args.connections)

    # Index the instances
    spans = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(4))}
        spans[plain(match.group(3))] = [match.start(), match.end(), match.group(1), match.group(2),
                                        match.group(3), pins]
    declared = set(plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+\s|\w+)\s*;", text, re.M))
    declared |= set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    print(f"apply: {len(spans)} instances in {args.netlist}, {len(steps)} steps", flush=True)

    # Change each pin in the order of the list
    new_nets = []
    for kind, instance, pin, net in steps:
        if instance not in spans:
            raise ApplyError(f"no instance {instance} in {args.netlist}")
        if kind == "tie":
            if not args.tie_net:
                raise ApplyError(f"tie of {instance}.{pin} needs --tie-net")
            net = args.tie_net
        if net not in declared:
            if not net.startswith(args.prefix):
                raise ApplyError(f"{instance}.{pin} joins {net}, which the netlist lacks and is not a new net")
            declared.add(net)
            new_nets.append(net)
        spans[instance][5][pin] = written(net)

    # Write the instances back, last first, so that earlier offsets hold
    changed = {step[1] for step in steps}
    pieces = []
    cursor = len(text)
    for start, end, indent, master, name, pins in sorted((spans[name] for name in changed), key=lambda span: -span[0]):
        body = f",\n{indent}    ".join(f".{pin}({net})" for pin, net in pins.items())
        pieces.append(text[end:cursor])
        pieces.append(f"{indent}{master} {name.rstrip() + ' ' if name.startswith(chr(92)) else name + ' '}({body});")
        cursor = start
    pieces.append(text[:cursor])
    text = "".join(reversed(pieces))

    # Declare the new nets ahead of the first instance
    first = min(span[0] for span in spans.values())
    text = text[:first] + "".join(f" wire {written(net)};\n" for net in new_nets) + text[first:]
    pathlib.Path(args.out).write_text(text)
    print(f"apply: {len(changed)} instances changed, {len(new_nets)} new nets, wrote {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except ApplyError as error:
        sys.exit(f"apply: {error}")
