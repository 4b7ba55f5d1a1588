#!/usr/bin/env python3
# Spare cells used and left

import argparse
import gzip
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(?:_\d+)?$")
TIE_NET = re.compile(r"^spare_(\d+)_low$")
REGION_LINE = re.compile(r"^\s*([a-z_]+)\s+(\d+)\s+\[list\b")


class UseError(Exception):
    pass


def read_regions(path):
    """Return the region of each group, in the order the floorplan numbers them."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith("set regions [list")), None)
    if start is None:
        raise UseError(f"{path} has no 'set regions [list' line")
    regions = []
    for line in lines[start + 1:]:
        match = REGION_LINE.match(line)
        if not match:
            raise UseError(f"{path}: unparsed region line {line!r}")
        regions.append((match.group(1), int(match.group(2))))
        if not line.rstrip().endswith("\\"):
            break
    groups = []
    for name, count in regions:
        groups.extend([name] * count)
    return [name for name, _ in regions], groups


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path, encoding="utf-8")


def read_def(path):
    """Return the spare cells' masters, the nets on their pins and the cells on each tie net."""
    masters = {}
    pins = {}
    tie_nets = {}
    section = None
    statement = ""
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                raise UseError(f"{path}: unparsed {section} statement {' '.join(fields[:4])}")
            if section == "COMPONENTS":
                if SPARE_NAME.match(fields[1]):
                    masters[fields[1]] = fields[2]
                continue
            net = fields[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields[2:]).split(" + ")[0])
            if TIE_NET.match(net):
                tie_nets[net] = {inst for inst, _ in connections}
            for inst, pin in connections:
                if SPARE_NAME.match(inst):
                    pins.setdefault(inst, {})[pin] = net
    if not masters:
        raise UseError(f"{path} holds no spare cell")
    return masters, pins, tie_nets


def main():
    parser = argparse.ArgumentParser(description="List the spare cells that a layout uses and those left, by region")
    parser.add_argument("design", help="DEF of the layout (.gz allowed)")
    parser.add_argument("--regions", required=True, help="spare cell script of the floorplan, with its regions")
    parser.add_argument("--clock-pin", default="CLK", help="flop pin that stays on the clock tree")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        region_names, region_of = read_regions(args.regions)
        masters, pins, tie_nets = read_def(args.design)
    except (UseError, OSError) as error:
        print(f"spare_use: FAIL {error}")
        return 2

    # Sort each cell by its pins
    # A cell is used once a pin leaves its group's tie net, the flop's clock
    # aside. A tie cell is used once its net reaches a cell outside the spares.
    rows = []
    groups = sorted({SPARE_NAME.match(name).group(1) for name in masters})
    if len(groups) != len(region_of):
        print(f"spare_use: FAIL {len(groups)} spare groups in {args.design}, "
              f"{len(region_of)} in the regions of {args.regions}")
        return 1
    for name in sorted(masters):
        group, kind = SPARE_NAME.match(name).groups()
        tie_net = f"spare_{group}_low"
        if kind == "tie":
            outside = sorted(tie_nets.get(tie_net, set()) - set(masters))
            used = bool(outside)
            nets = [tie_net]
        else:
            nets = sorted({net for pin, net in pins.get(name, {}).items()
                           if net != tie_net and not (kind == "flop" and pin == args.clock_pin)})
            used = bool(nets)
        rows.append((region_of[int(group)], group, name, kind, masters[name], "used" if used else "left",
                     ",".join(nets)))

    # Sum up by region and kind
    kinds = sorted({row[3] for row in rows})
    summary = [f"# spare cells of {args.design}: {sum(row[5] == 'used' for row in rows)} used, "
               f"{sum(row[5] == 'left' for row in rows)} left, by the regions of {args.regions}",
               "# written by scripts/spare_use.py",
               "# region\tgroups\tused\tleft\t" + "\t".join(f"{kind}_left" for kind in kinds)]
    for region in region_names:
        inside = [row for row in rows if row[0] == region]
        counts = [sum(row[3] == kind and row[5] == "left" for row in inside) for kind in kinds]
        summary.append(f"# {region}\t{len({row[1] for row in inside})}\t"
                       f"{sum(row[5] == 'used' for row in inside)}\t{sum(row[5] == 'left' for row in inside)}\t"
                       + "\t".join(str(count) for count in counts))
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(summary) + "\n")
        handle.write("region\tgroup\tcell\tkind\tmaster\tstate\tnets\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for line in summary[2:]:
        print("spare_use: " + line[2:])
    for row in rows:
        if row[5] == "used":
            print(f"spare_use: used {row[2]} ({row[4]}, {row[0]}) on {row[6]}")
    print(f"spare_use: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
