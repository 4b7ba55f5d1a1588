#!/usr/bin/env python3
# Released nets of RTL signals

import argparse
import json
import pathlib
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_logic as logic  # noqa: E402

RARE = 8


def wildcard(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def select_signals(reference, patterns):
    chosen = []
    for pattern in patterns:
        regex = wildcard(pattern)
        found = sorted((name for name in reference.signals if regex.match(name)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not found:
            raise logic.LogicError(f"no signal of the reference matches {pattern}")
        chosen.extend(name for name in found if name not in chosen)
    return chosen


def count(value):
    return bin(value).count("1")


def signatures(graph, reference, netlist_graph, signals, width, focus):
    """Signatures of the chosen signals and of every net, under the same patterns."""
    reference_values = logic.Simulator(reference.graph, width, focus=focus).run(
        [reference.signal(name) for name in signals])
    net_values = logic.Simulator(netlist_graph, width, focus=focus).run(list(netlist_graph.gates))
    return reference_values, net_values


def main():
    parser = argparse.ArgumentParser(description="Find the released nets equal to RTL signals, or their complements.")
    logic.design_arguments(parser)
    parser.add_argument("--signal", nargs="+", required=True, help="signal names of the reference, * matches any text")
    parser.add_argument("--out", required=True, help="match table to write")
    parser.add_argument("--rare-patterns", type=int, default=16,
                        help="SAT patterns for each signal that random patterns leave nearly constant")
    args = parser.parse_args()
    started = time.time()
    masters, registers, netlist, graph, reference = logic.load_design(args)
    signals = select_signals(reference, args.signal)
    logic.say(f"match: {len(signals)} signal bits")

    # Simulate random patterns on both sides
    width = args.patterns
    reference_values, net_values = signatures(graph, reference, graph, signals, width, [])
    mask = (1 << width) - 1
    rare = [name for name in signals
            if min(count(reference_values[reference.signal(name)]), width - count(reference_values[reference.signal(name)])) < RARE]

    # Ask the solver for patterns of signals that random patterns leave nearly constant
    focus = []
    if rare:
        logic.say(f"match: {len(rare)} signals are nearly constant under random patterns, searching patterns for them")
        reference.graph.constants["const:0"] = 0
        pairs = []
        for name in rare:
            key = reference.signal(name)
            pairs.append((key, "const:0", count(reference_values[key]) > width // 2))
        found = logic.find_patterns(pairs, (reference.graph, reference.graph), pathlib.Path(args.work) / "rare",
                                    threads=args.threads, count=args.rare_patterns, timeout=args.timeout)
        for name, models in zip(rare, found):
            if models is None:
                logic.say(f"match: {name} is constant")
            else:
                focus.extend(models)
        if focus:
            reference_values, net_values = signatures(graph, reference, graph, signals, width, focus)
            width += len(focus)
            mask = (1 << width) - 1
    logic.say(f"match: signatures of {width} patterns, {len(focus)} of them from the solver, "
              f"{time.time() - started:.0f} s")

    # Index every net and its complement by signature
    index = defaultdict(list)
    for key, value in net_values.items():
        if key.startswith("net:"):
            index[value].append((key[4:], 0))
            index[mask ^ value].append((key[4:], 1))

    # Collect candidates, each tree by its root
    candidates = []
    for name in signals:
        value = reference_values[reference.signal(name)]
        roots = {}
        for net, polarity in index.get(value, []):
            root, between = logic.tree_root(netlist, net)
            roots.setdefault((root, polarity ^ between), []).append((net, polarity))
        candidates.append((name, roots))
    pairs = []
    for name, roots in candidates:
        for root, polarity in roots:
            pairs.append((reference.signal(name), "net:" + root, bool(polarity)))
    logic.say(f"match: {sum(len(roots) for name, roots in candidates)} candidate roots, proving each")

    # Prove each root against its signal
    verdicts = logic.prove_pairs(pairs, (reference.graph, graph), pathlib.Path(args.work) / "proofs",
                                 threads=args.threads, timeout=args.timeout)
    results = iter(verdicts)
    rows = []
    proved_signals = 0
    for name, roots in candidates:
        value = reference_values[reference.signal(name)]
        proved_here = 0
        for (root, polarity), members in roots.items():
            verdict, seconds, model = next(results)
            proved_here += verdict == "proved"
            driver = netlist.drivers.get(root, ("port", root))
            master = netlist.cells[driver[0]][0] if driver[0] in netlist.cells else "port"
            loads = logic.tree_loads(netlist, root)
            for net, net_polarity in sorted(members, key=lambda item: (item[0] != root, item[0])):
                rows.append([name, net, "complement" if net_polarity else "equal", root,
                             "complement" if polarity else "equal", driver[0], master, str(len(netlist.loads.get(net, []))),
                             str(len(loads)), verdict if net == root else f"{verdict} at root", f"{seconds:.1f}"])
        if not roots:
            rows.append([name, "-", "-", "-", "-", "-", "-", "-", "-",
                         "no candidate" + (" (nearly constant)" if name in rare else ""), "0.0"])
        proved_signals += proved_here > 0
        logic.say(f"match: {name}: {len(roots)} candidate roots, {proved_here} proved, "
                  f"{count(value)} of {width} patterns high")

    # Write the table
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = ["signal", "net", "polarity", "root", "root_polarity", "driver", "master", "loads",
              "tree_loads", "verdict", "seconds"]
    with out.open("w") as handle:
        handle.write(f"# nets of RTL signals in {args.netlist}\n")
        handle.write(f"# written by scripts/eco_match.py from {args.reference}, {width} patterns\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    undecided = sum(verdict == "undecided" for verdict, seconds, model in verdicts)
    logic.say(f"match: {proved_signals} of {len(signals)} signals have a proved net, {undecided} proofs undecided, "
              f"{time.time() - started:.0f} s, table {out}")


if __name__ == "__main__":
    try:
        main()
    except logic.LogicError as error:
        sys.exit(f"match: {error}")
