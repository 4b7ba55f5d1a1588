#!/usr/bin/env python3
# All-layer check of an ECO's DEF

import argparse
import fnmatch
import sys

from metal_only import DefError, place, read_def


def read_changes(path):
    """Return the new cells and the removed and added fillers that a change report lists."""
    listed = {"added": set(), "filler_removed": set(), "filler_added": set()}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in listed:
                listed[words[0]].add(words[1])
    return listed


def main():
    parser = argparse.ArgumentParser(
        description="Check that an all-layer ECO's DEF keeps every released cell, fillers under new cells aside")
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--prefix", required=True, help="start of every new cell name")
    parser.add_argument("--fillers", required=True, help="pattern of the filler masters, such as 'FILLER*'")
    parser.add_argument("--changes", help="change report of the layout step, to compare with")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    try:
        print(f"all_layer: reading {args.start}", flush=True)
        start = read_def(args.start)
        print(f"all_layer: reading {args.eco}", flush=True)
        eco = read_def(args.eco)
        listed = read_changes(args.changes) if args.changes else None
    except (DefError, OSError) as error:
        print(f"all_layer: FAIL {error}")
        return 2

    def is_filler(fields):
        return fnmatch.fnmatchcase(fields[0], args.fillers)

    # Compare the released cells
    failures = []
    before, after = start["COMPONENTS"], eco["COMPONENTS"]
    removed_fillers = set()
    for name in sorted(set(before) - set(after)):
        if is_filler(before[name]):
            removed_fillers.add(name)
        else:
            failures.append(f"cell {name} removed ({before[name][0]})")
    for name in sorted(set(before) & set(after)):
        old, new = place(before[name]), place(after[name])
        if old[0] != new[0]:
            failures.append(f"cell {name} resized from {old[0]} to {new[0]}")
        if old[1:] != new[1:]:
            failures.append(f"cell {name} moved from {' '.join(old[1:])} to {' '.join(new[1:])}")

    # Sort the added cells into new cells and fillers
    new_cells, new_fillers = set(), set()
    for name in sorted(set(after) - set(before)):
        if not name.startswith(args.prefix):
            failures.append(f"cell {name} added without the prefix {args.prefix} ({after[name][0]})")
        elif is_filler(after[name]):
            new_fillers.add(name)
        else:
            new_cells.add(name)

    # Compare the pins
    for name in sorted(set(start["PINS"]) ^ set(eco["PINS"])):
        failures.append(f"pin {name} {'added' if name in eco['PINS'] else 'removed'}")
    for name in sorted(set(start["PINS"]) & set(eco["PINS"])):
        if start["PINS"][name] != eco["PINS"][name]:
            failures.append(f"pin {name} changed")

    # Compare with the change report
    if listed is not None:
        for label, found, key in (("new cells", new_cells, "added"), ("removed fillers", removed_fillers,
                                  "filler_removed"), ("new fillers", new_fillers, "filler_added")):
            for name in sorted(found - listed[key]):
                failures.append(f"{label}: {name} is in the DEF but not in the change report")
            for name in sorted(listed[key] - found):
                failures.append(f"{label}: {name} is in the change report but not in the DEF")

    lines = [f"all-layer check of {args.eco} against {args.start}",
             f"cells {len(before)} before, {len(after)} after",
             f"new_cells {len(new_cells)}",
             f"fillers_added {len(new_fillers)}",
             f"fillers_removed {len(removed_fillers)}",
             f"pins {len(start['PINS'])} before, {len(eco['PINS'])} after"]
    lines += [f"new_cell {name} {after[name][0]}" for name in sorted(new_cells)]
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more differences")
    lines.append(f"all_layer: FAIL {len(failures)} differences" if failures else "all_layer: PASS")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
