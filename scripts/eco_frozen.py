#!/usr/bin/env python3
"""Frozen table of an ECO's sign-off from its change report"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="write the [frozen] table of an ECO's sign-off")
    parser.add_argument("changes", help="the ECO's change report")
    parser.add_argument("--start", required=True, help="the released final DEF, as the configuration names it")
    parser.add_argument("--new-registers", nargs="+", required=True,
                        help="patterns of the new flops and clock gates, as the failure prints them")
    parser.add_argument("--title", required=True, help="the ECO's name in the table's title, such as release 1.1's ECO")
    parser.add_argument("--reason", required=True, help="the written reason of the exceptions")
    parser.add_argument("--new-label", default="New flops and clock gates join the clock tree",
                        help="comment above the new registers")
    parser.add_argument("--swept-label", default="Gates swept once they drove nothing",
                        help="comment above the swept gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the swept gates
    swept = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "swept":
                swept.append(words[1])
    if not swept:
        sys.exit(f"eco_frozen: FAIL no swept cell in {args.changes}")

    # Write the table with a reason for each group
    names = sorted(swept)
    lines = [
        f"# Frozen table of {args.title}",
        f"# Written by scripts/eco_frozen.py from the ECO's change report; {len(names)} swept gates.",
        "",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
        f"  # {args.new_label}",
    ]
    lines += [f'  "{pattern}",' for pattern in args.new_registers]
    lines.append(f"  # {args.swept_label}")
    lines += [f'  "{name}",' for name in names]
    lines += [
        "]",
        f"reason = {json.dumps(args.reason)}",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_frozen: wrote {args.out} with {len(names)} swept gates")


if __name__ == "__main__":
    main()
