#!/usr/bin/env python3
# Metal-only check of an ECO's DEF

import argparse
import gzip
import hashlib
import sys


class DefError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path, encoding="utf-8")


def read_def(path):
    """Return the components and pins of a DEF by name, and a digest of each net."""
    sections = {"COMPONENTS": {}, "PINS": {}, "NETS": {}}
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise DefError(f"{path}: unparsed {section} statement {' '.join(statement[:4])}")
            if section == "NETS":
                sections[section][statement[1]] = hashlib.sha256(" ".join(statement).encode()).hexdigest()
            else:
                sections[section][statement[1]] = statement[2:]
            statement = []
    for name, items in sections.items():
        if not items:
            raise DefError(f"{path} has no {name}")
    return sections


def place(fields):
    """Return master, status, place and orientation of a component statement."""
    master = fields[0]
    for index, word in enumerate(fields):
        if word in ("FIXED", "PLACED", "COVER") and index + 5 < len(fields) and fields[index + 1] == "(":
            return master, word, fields[index + 2], fields[index + 3], fields[index + 5]
    return master, "UNPLACED", "-", "-", "-"


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO's DEF keeps every cell and pin of its start")
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    try:
        print(f"metal_only: reading {args.start}", flush=True)
        start = read_def(args.start)
        print(f"metal_only: reading {args.eco}", flush=True)
        eco = read_def(args.eco)
    except (DefError, OSError) as error:
        print(f"metal_only: FAIL {error}")
        return 2

    # Compare cells, then pins
    failures = []
    before, after = start["COMPONENTS"], eco["COMPONENTS"]
    for name in sorted(set(after) - set(before)):
        failures.append(f"cell {name} added ({after[name][0]})")
    for name in sorted(set(before) - set(after)):
        failures.append(f"cell {name} removed ({before[name][0]})")
    for name in sorted(set(before) & set(after)):
        old, new = place(before[name]), place(after[name])
        if old[0] != new[0]:
            failures.append(f"cell {name} resized from {old[0]} to {new[0]}")
        if old[1:] != new[1:]:
            failures.append(f"cell {name} moved from {' '.join(old[1:])} to {' '.join(new[1:])}")
    for name in sorted(set(start["PINS"]) ^ set(eco["PINS"])):
        failures.append(f"pin {name} {'added' if name in eco['PINS'] else 'removed'}")
    for name in sorted(set(start["PINS"]) & set(eco["PINS"])):
        if start["PINS"][name] != eco["PINS"][name]:
            failures.append(f"pin {name} changed")

    # Count the nets that differ
    nets_before, nets_after = start["NETS"], eco["NETS"]
    new_nets = set(nets_after) - set(nets_before)
    gone_nets = set(nets_before) - set(nets_after)
    changed_nets = [name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name]]

    lines = [f"metal-only check of {args.eco} against {args.start}",
             f"cells {len(before)} before, {len(after)} after",
             f"pins {len(start['PINS'])} before, {len(eco['PINS'])} after",
             f"nets_changed {len(changed_nets)}",
             f"nets_new {len(new_nets)}",
             f"nets_removed {len(gone_nets)}"]
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more differences")
    lines.append(f"metal_only: FAIL {len(failures)} cell or pin differences" if failures else "metal_only: PASS")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
