#!/usr/bin/env python3
# Scan chain budget

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from cell_report import VERILOG_TOKEN, ReportError, read_text, skip_group, strip_verilog

CHAINED = re.compile(r"^(DFFHQN|SDFH)")
UNSCANNED = re.compile(r"^DFFASRHQN")
NO_TWIN = re.compile(r"^(DFF|ASYNC_DFF|SDFL|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CHAIN_CLOCKS = ("core_clk", "reg_clk")


def read_stitch_settings(path):
    text = read_text(path)
    settings = {}
    for name in ("core_chains", "register_chain", "chain_limit"):
        match = re.search(rf"^set {name} (\d+)$", text, re.M)
        if not match:
            raise ReportError(f"{path}: no line 'set {name} N'")
        settings[name] = int(match.group(1))
    return settings


def net_name(tokens):
    """Join the tokens of a connection into one net name, or None for a constant."""
    text = "".join(tokens).replace("\\", "")
    if not text or re.match(r"^\d+'[sS]?[bBoOdDhH]", text):
        return None
    return text


def read_netlist(path, top):
    """Return the ports and instances (name, cell, {pin: net}) of a flat netlist."""
    tokens = VERILOG_TOKEN.findall(strip_verilog(read_text(path)))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ReportError(f"{path}: text outside a module near {' '.join(tokens[index:index + 6])!r}")
        name = tokens[index + 1]
        index = tokens.index(";", index) + 1
        ports = set()
        instances = []
        while True:
            if index >= len(tokens):
                raise ReportError(f"{path}: module {name} has no endmodule")
            word = tokens[index]
            if word == "endmodule":
                index += 1
                break
            if word in ("input", "output", "inout"):
                end = tokens.index(";", index)
                declared = [token for token in tokens[index + 1:end] if re.match(r"^[A-Za-z_\\]", token)]
                ports.update(token.replace("\\", "") for token in declared if token not in ("wire", "logic"))
                index = end + 1
                continue
            if word in ("wire", "reg", "logic", "supply0", "supply1"):
                index = tokens.index(";", index) + 1
                continue
            if word == "assign":
                raise ReportError(f"{path}: assign statements are not read, near {' '.join(tokens[index:index + 6])!r}")
            cell = word
            index += 1
            if tokens[index] == "#":
                index = skip_group(tokens, index + 1, "(", ")")
            instance = tokens[index].replace("\\", "")
            index += 1
            if tokens[index] != "(":
                raise ReportError(f"{path}: instance {instance} of {cell} has no connection list")
            end = skip_group(tokens, index, "(", ")")
            pins = {}
            position = index + 1
            while position < end - 1:
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ReportError(f"{path}: {instance} connects pins by order, not by name")
                pin = tokens[position + 1]
                close = skip_group(tokens, position + 2, "(", ")")
                pins[pin] = net_name(tokens[position + 3:close - 1])
                position = close
            if tokens[end] != ";":
                raise ReportError(f"{path}: unparsed instance {instance} of {cell}")
            index = end + 1
            instances.append((instance, cell, pins))
        modules[name] = (ports, instances)
    if top not in modules:
        raise ReportError(f"{path}: no module {top}")
    ports, instances = modules[top]
    nested = [cell for _, cell, _ in instances if cell in modules]
    if nested:
        raise ReportError(f"{path}: {top} is not flat, it instantiates {nested[0]}")
    return ports, instances


def clock_source(net, ports, drivers):
    """Follow a clock pin's net back through buffers and clock gates to a port."""
    for _ in range(100):
        if net is None:
            return "a constant"
        base = re.sub(r"\[\d+\]$", "", net)
        if net in ports or base in ports:
            return net
        if net not in drivers:
            return f"net {net}"
        cell, pins = drivers[net]
        if PASS_THROUGH.match(cell):
            net = pins.get("A")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            return f"{cell} output {net}"
    return f"a loop at {net}"


def main():
    parser = argparse.ArgumentParser(description="Count the scan chains that the stitch will build "
                                     "from a synthesized netlist, and hold each to the chain limit.")
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--stitch", required=True, help="stitch script holding the chain counts and limit")
    parser.add_argument("--core-chains", type=int, help="override the number of core_clk chains")
    parser.add_argument("--limit", type=int, help="override the flops a chain may hold")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    try:
        print(f"chain_budget: reading {args.stitch}", flush=True)
        settings = read_stitch_settings(args.stitch)
        print(f"chain_budget: reading {args.netlist}", flush=True)
        ports, instances = read_netlist(args.netlist, args.top)
    except (ReportError, OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        print(f"chain_budget: FAIL: cannot read: {error}")
        return 2
    core_chains = args.core_chains or settings["core_chains"]
    limit = args.limit or settings["chain_limit"]
    overridden = [text for text, value in (("chains", args.core_chains), ("limit", args.limit)) if value]

    # Sort the registers the way the scan swap does
    drivers = {}
    for _, cell, pins in instances:
        for pin in ("Y", "GCLK"):
            if pins.get(pin) and (PASS_THROUGH.match(cell) or CLOCK_GATE.match(cell)):
                drivers[pins[pin]] = (cell, pins)
    domains = defaultdict(list)
    unscanned = []
    no_twin = []
    for name, cell, pins in instances:
        if UNSCANNED.match(cell):
            unscanned.append(name)
        elif CHAINED.match(cell):
            domains[clock_source(pins.get("CLK"), ports, drivers)].append(name)
        elif NO_TWIN.match(cell):
            no_twin.append(f"{name} ({cell})")

    # Divide each clock's flops as the stitch does
    # The core flops are cut into equal counts in order, so every chain but
    # the last holds the rounded-up share. The register port's flops form
    # one chain of their own.
    failures = []
    lines = [f"scan chain budget of {args.netlist}",
             f"chains from {args.stitch}: {core_chains} on core_clk, 1 on reg_clk, "
             f"at most {limit} flops a chain" + (f" (overridden: {', '.join(overridden)})" if overridden else ""),
             f"{'clock':10s} {'flops':>7s} {'chains':>7s} {'longest':>8s} {'limit':>6s} {'headroom':>9s}"]
    chains = []
    for clock in CHAIN_CLOCKS:
        count = len(domains.get(clock, []))
        if clock == "core_clk":
            per_chain = math.ceil(count / core_chains) if count else 0
            lengths = [max(0, min(per_chain, count - chain * per_chain)) for chain in range(core_chains)]
            headroom = core_chains * limit - count
        else:
            lengths = [count]
            headroom = limit - count
        for length in lengths:
            chains.append((len(chains) if clock == "core_clk" else settings["register_chain"], clock, length))
        lines.append(f"{clock:10s} {count:7d} {len(lengths):7d} {max(lengths):8d} {limit:6d} {headroom:9d}")
        if count == 0:
            failures.append(f"no scan flop on {clock}")
    lines.append("chain lengths as the stitch will cut them")
    for chain, clock, length in chains:
        verdict = "pass" if length <= limit else "FAIL"
        lines.append(f"{verdict:4s} chain {chain} on {clock}: {length} flops")
        if length > limit:
            failures.append(f"chain {chain} on {clock} would hold {length} flops, over {limit}")
    for clock, flops in sorted(domains.items()):
        if clock not in CHAIN_CLOCKS:
            lines.append(f"FAIL {len(flops)} scan flops clocked from {clock}, such as {flops[0]}")
            failures.append(f"{len(flops)} scan flops clocked from {clock}, not core_clk or reg_clk")
    if no_twin:
        lines.append(f"FAIL {len(no_twin)} registers without a scan twin, such as {no_twin[0]}")
        failures.append(f"{len(no_twin)} registers without a scan twin")
    lines.append(f"left out: {len(unscanned)} flops with an asynchronous set or reset; the spare flops, "
                 "which the floorplan adds and the stitch never chains")
    kinds = Counter(cell for _, cell, _ in instances if CHAINED.match(cell))
    lines.append("scan flops by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())))
    lines.append("chain_budget: " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
