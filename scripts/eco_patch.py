#!/usr/bin/env python3
# Patch points and spare cells of a metal-only ECO

import argparse
import json
import math
import pathlib
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from itertools import combinations

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_logic as logic  # noqa: E402

RARE = 8
RARE_POINT = 64
SPARE_KINDS = {"inv": 2, "buf": 2, "nand": 2, "nor": 2, "mux": 1, "xor": 1}
GENLIB_PINS = {"AO22": "NONINV", "XOR2": "UNKNOWN", "BUF": "NONINV"}


def count(value):
    return bin(value).count("1")


# Inputs

def read_table(path):
    rows = []
    header = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise logic.LogicError(f"{path}: unparsed line {line[:80]!r}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_matches(path):
    """Proved nets of each signal bit and their polarity, tree members included."""
    matches = defaultdict(list)
    for row in read_table(path):
        if row["verdict"] in ("proved", "proved at root"):
            matches[row["signal"]].append((row["net"], row["polarity"] == "complement"))
    return matches


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_places(path, sizes):
    """Centre of every placed instance of a DEF, in um."""
    places = {}
    units = 1000.0
    inside = False
    entry = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        buffer = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                buffer += line
                if line.rstrip().endswith(";"):
                    match = entry.search(buffer)
                    if match:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes.get(master, (0.0, 0.0))
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        places[logic.plain(name.replace("\\[", "[").replace("\\]", "]"))] = (
                            int(x) / units + width / 2, int(y) / units + height / 2)
                    buffer = ""
    if not places:
        raise logic.LogicError(f"{path} places no component")
    return places


def read_spares(path, sizes):
    spares = []
    for row in read_table(path):
        kind = re.sub(r"_\d+$", "", row["name"].split("_", 2)[2])
        width, height = sizes.get(row["master"], (0.0, 0.0))
        spares.append({"name": row["name"], "group": row["group"], "master": row["master"], "kind": kind,
                       "place": (float(row["x_um"]) + width / 2, float(row["y_um"]) + height / 2)})
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Patch points

class Rectifier:
    """Substitutes new values at nets of the netlist and compares every register's data input with the new RTL."""

    def __init__(self, netlist, graph, values, wanted, mask):
        self.netlist = netlist
        self.graph = graph
        self.values = values
        self.wanted = wanted
        self.mask = mask
        order, cuts = graph.cone(list(graph.gates))
        self.position = {key: index for index, key in enumerate(order)}
        self.fanout = defaultdict(list)
        for key, (expression, inputs) in graph.gates.items():
            for source in inputs.values():
                self.fanout[source].append(key)
        self.simulator = logic.Simulator(graph, 1)
        self.endpoints = {}
        for register, key in netlist.flop_inputs().items():
            self.endpoints[key] = register
        for name, direction in netlist.ports.items():
            if direction == "output":
                self.endpoints[netlist.key(name)] = name

    def downstream(self, keys):
        seen, stack = set(), list(keys)
        while stack:
            for after in self.fanout[stack.pop()]:
                if after not in seen:
                    seen.add(after)
                    stack.append(after)
        return seen

    def failing(self, substitutes, pins=None):
        """Endpoints that differ from the new RTL with new values at nets, and at single pins keyed by (output, pin)."""
        values = {f"net:{net}": value for net, value in substitutes.items()}
        pins = pins or {}
        region = self.downstream(list(values) + [output for output, pin in pins]) | {output for output, pin in pins}
        for key in sorted(region, key=self.position.get):
            if key in values:
                continue
            expression, inputs = self.graph.gates[key]
            current = {pin: values.get(source, self.values.get(source)) for pin, source in inputs.items()}
            for (output, pin), value in pins.items():
                if output == key:
                    current[pin] = value
            values[key] = self.simulator.function(expression)(current, self.mask)
        return [name for key, name in self.endpoints.items()
                if name in self.wanted and values.get(key, self.values.get(key)) != self.wanted[name]], len(region)

    def evaluate(self, key, forced, values=None):
        """The value of a gate output with some of its input pins forced."""
        values = values or self.values
        expression, inputs = self.graph.gates[key]
        current = {pin: forced.get(pin, values.get(source)) for pin, source in inputs.items()}
        return self.simulator.function(expression)(current, self.mask)

    def world(self, substitutes):
        """Every value with new values at some nets, as the patched netlist has them."""
        values = dict(self.values)
        values.update({f"net:{net}": value for net, value in substitutes.items()})
        for key in sorted(self.downstream([f"net:{net}" for net in substitutes]), key=self.position.get):
            if key.startswith("net:") and key[4:] in substitutes:
                continue
            expression, inputs = self.graph.gates[key]
            values[key] = self.simulator.function(expression)(
                {pin: values.get(source) for pin, source in inputs.items()}, self.mask)
        return values


def choose_points(rectifier, candidates, excluded):
    """Add the candidate that fixes the most endpoints until none fails, then drop any that is not needed."""
    points = {}
    failing, _ = rectifier.failing(points)
    logic.say(f"patch: {len(failing)} endpoints differ from the new RTL before the patch")
    while failing:
        region = set(rectifier.graph.cone([key for key, name in rectifier.endpoints.items() if name in failing])[0])
        best = None
        for net, options in candidates.items():
            if net in points or net in excluded or f"net:{net}" not in region:
                continue
            for option in options:
                trial = dict(points)
                trial[net] = option["new"]
                left, size = rectifier.failing(trial)
                score = (len(left), -size, net)
                if best is None or score < best[0]:
                    best = (score, net, option, left)
        if best is None or len(best[3]) >= len(failing):
            return None, failing
        points[best[1]] = best[2]["new"]
        candidates[best[1]] = [best[2]]
        failing = best[3]
        logic.say(f"patch: point {best[1]} leaves {len(failing)} endpoints")
    for net in sorted(points, key=lambda net: len(rectifier.downstream([f"net:{net}"]))):
        trial = {other: value for other, value in points.items() if other != net}
        if not rectifier.failing(trial)[0]:
            points = trial
            logic.say(f"patch: point {net} is not needed")
    return points, []


def consistent(want, care, signals, mask):
    """The table of the wanted value over the signals on the care set, or None if they do not determine it."""
    cells = [(care, 0)]
    for place, signal in enumerate(signals):
        split = []
        for cell, bits in cells:
            for value, part in ((1, cell & signal), (0, cell & (mask ^ signal))):
                if part:
                    split.append((part, bits | (value << place)))
        cells = split
    entries = {}
    for cell, bits in cells:
        value = want & cell
        if value == cell:
            entries[bits] = 1
        elif value == 0:
            entries[bits] = 0
        else:
            return None
    return entries


def resubstitute(old, want, care, pool, mask, limit=3, wide=48, narrow=160):
    """The fewest divisors from the pool that, with the old value, give the wanted value on the care set.

    The divisors are tried in the order of how many pairs of patterns they
    tell apart that the old value does not, where the wanted value differs.
    """
    entries = consistent(want, care, [old], mask)
    if entries is not None and len(set(entries.values())) > 1:
        return [], entries
    cells = [care & old, care & (mask ^ old)]
    scored = []
    for name, value in pool:
        score = 0
        for cell in cells:
            high, low = want & cell, (mask ^ want) & cell
            score += count(high & value) * count(low & (mask ^ value)) + count(high & (mask ^ value)) * count(low & value)
        if score:
            scored.append((-score, name, value))
    scored.sort(key=lambda item: (item[0], item[1]))
    ranked = [(name, value) for score, name, value in scored]
    for size in range(1, limit + 1):
        members = ranked[:wide] if size >= 3 else ranked[:narrow]
        for chosen in combinations(range(len(members)), size):
            entries = consistent(want, care, [old] + [members[index][1] for index in chosen], mask)
            if entries is not None and len(set(entries.values())) > 1:
                return [members[index][0] for index in chosen], entries
    return None, None


# Mapping onto spare cells

def write_genlib(path, spares, masters):
    lines = []
    done = set()
    for spare in spares:
        if spare["kind"] not in SPARE_KINDS or spare["kind"] in done:
            continue
        done.add(spare["kind"])
        cell = masters[spare["master"]]
        (output, function), = cell["functions"].items()
        text = genlib_code(function)
        family = next((name for name in GENLIB_PINS if spare["master"].startswith(name)), None)
        phase = GENLIB_PINS.get(family, "INV")
        lines.append(f"GATE {spare['master']} 1 {output}={text}; PIN * {phase} 1 999 1 0 1 0")
    lines.append("GATE ZERO 0 Y=CONST0;")
    lines.append("GATE ONE 0 Y=CONST1;")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def genlib_code(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"CONST{node[1]}"
    if kind == "not":
        return f"!({genlib_code(node[1])})"
    if kind == "xor":
        left, right = genlib_code(node[1]), genlib_code(node[2])
        return f"(({left}*!({right}))+(!({left})*{right}))"
    return f"({genlib_code(node[1])}{'*' if kind == 'and' else '+'}{genlib_code(node[2])})"


def table_code(entries, names):
    terms = []
    for bits, value in sorted(entries.items()):
        if value:
            terms.append(" & ".join(name if (bits >> place) & 1 else f"~{name}" for place, name in enumerate(names)))
    return " | ".join(f"({term})" for term in terms) if terms else "1'b0"


def map_patch(folder, term_sources, inputs, outputs, instances, genlib, script):
    """Synthesize a patch module onto the spare cell types; the result is its list of gates."""
    folder.mkdir(parents=True, exist_ok=True)
    verilog = folder / "patch.v"
    lines = ["// Patch logic of the metal-only ECO, written by scripts/eco_patch.py", "",
             f"module patch ({', '.join(list(inputs) + list(outputs))});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    for name, instance in instances or []:
        lines += [f"  wire {name};", f"  {instance}"]
    lines += [f"  assign {name} = {body};" for name, body in outputs.items()]
    lines += ["endmodule", ""]
    verilog.write_text("\n".join(lines))
    mapped = folder / "patch_mapped.json"
    sources = " ".join(str(source) for source in (term_sources or []))
    commands = [f"read_verilog -sv {sources} {verilog}", "hierarchy -top patch", "synth -flatten -top patch",
                f"abc -genlib {genlib}" + (f" -script {script}" if script else ""), "opt_clean -purge", "stat",
                f"write_json {mapped}", f"write_verilog -noattr {folder / 'patch_mapped.v'}"]
    log = folder / "patch_map.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode:
        raise logic.LogicError(f"the patch logic did not map onto the spare cells, see {log}")
    module = json.loads(mapped.read_text())["modules"]["patch"]
    ports = {port["bits"][0]: name for name, port in module["ports"].items()}
    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in ("ZERO", "ONE") or cell["type"].startswith("$"):
            raise logic.LogicError(f"the mapped patch holds a {cell['type']} cell")
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                raise logic.LogicError(f"pin {pin} of a mapped {cell['type']} is tied to {bit}")
            pins[pin] = ports.get(bit, f"w{bit}")
        gates.append({"name": name, "master": cell["type"], "pins": pins})
    driven = {gate["pins"]["Y"] for gate in gates}
    for name in outputs:
        if name not in driven:
            raise logic.LogicError(f"patch output {name} is driven by no gate")
    return gates


def spare_kind(master):
    for family, kind in (("INV", "inv"), ("BUF", "buf"), ("NAND2", "nand"), ("NOR2", "nor"), ("AO22", "mux"),
                         ("XOR2", "xor")):
        if master.startswith(family):
            return kind
    raise logic.LogicError(f"{master} is no spare cell type")


def assign_spares(netlist, places, spares, gates, sources, loads, rounds=3):
    """Give each gate the nearest free spare of its kind to the mean place of its inputs and loads."""
    by_kind = defaultdict(list)
    for spare in spares:
        by_kind[spare["kind"]].append(spare)
    wanted = Counter(spare_kind(gate["master"]) for gate in gates)
    for kind, number in wanted.items():
        if number > len(by_kind[kind]):
            raise logic.LogicError(f"the patch needs {number} {kind} spares, the layout has {len(by_kind[kind])}")
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare["place"])
    group_places = {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                    for group, points in groups.items()}
    placed = {}
    for round_ in range(rounds):
        free = {kind: list(members) for kind, members in by_kind.items()}
        for gate in gates:
            points = [place for place in (sources(gate, placed) + loads(gate, placed)) if place]
            target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            kind = spare_kind(gate["master"])
            spare = min(free[kind], key=lambda spare: (distance(target, spare["place"]), spare["name"]))
            free[kind].remove(spare)
            ranks = sorted(group_places, key=lambda group: distance(target, group_places[group]))
            placed[gate["name"]] = spare
            gate["spare"] = spare
            gate["target"] = target
            gate["rank"] = ranks.index(spare["group"]) + 1
    return placed


def signal_key(reference, name):
    """The key of an RTL signal, or of a register's data input written as reg:NAME."""
    if name.startswith("reg:"):
        if name[4:] not in reference.flop_inputs:
            raise logic.LogicError(f"the reference has no register {name[4:]}")
        return reference.flop_inputs[name[4:]]
    return reference.signal(name)


def read_term(spec, work, masters, index):
    """A term module, bit-blasted, with the RTL signal of each input bit."""
    source, top, binding = spec.split(":")
    json_path = work / f"term_{index}.json"
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"term_{index}.log"), "-p",
                             f"read_verilog -sv {source}; hierarchy -top {top}; proc; flatten; techmap; opt_clean; "
                             f"write_json {json_path}"], capture_output=True, text=True)
    if result.returncode:
        raise logic.LogicError(f"the term {source} did not read, see {work / f'term_{index}.log'}")
    term = logic.Reference(json_path, set(), masters, scan_enable=None)
    signals = {row["port"]: row["signal"] for row in read_table(binding)}
    ports = {}
    for bit_name, (direction, bit) in term.ports.items():
        if direction == "input":
            port, _, rest = bit_name.partition("[")
            if port not in signals:
                raise logic.LogicError(f"{binding} binds no signal to port {port} of {top}")
            ports[bit_name] = signals[port] + (f"[{rest}" if rest else "")
    outputs = [name for name, (direction, bit) in term.ports.items() if direction == "output"]
    if len(outputs) != 1:
        raise logic.LogicError(f"term {top} has {len(outputs)} output bits, not one")
    return {"source": source, "top": top, "graph": term, "ports": ports, "output": outputs[0],
            "name": f"term{index}"}


def pin_sites(rectifier, netlist, net, want, care, depth, values):
    """Input pins of the driver of a net at which the wanted value can be made, with the value wanted there."""
    sites = []
    driver = netlist.drivers.get(net)
    if not driver or driver[0] not in netlist.cells or depth == 0:
        return sites
    cell, output = driver
    master, pins = netlist.cells[cell]
    if netlist.masters[master]["sequential"]:
        return sites
    key = f"net:{net}"
    mask = rectifier.mask
    for pin, source in sorted(pins.items()):
        if pin == output:
            continue
        low = rectifier.evaluate(key, {pin: 0}, values)
        high = rectifier.evaluate(key, {pin: mask}, values)
        good_low = (mask ^ (low ^ want)) | (mask ^ care)
        good_high = (mask ^ (high ^ want)) | (mask ^ care)
        if good_low | good_high != mask:
            continue
        must_high = mask ^ good_low
        must_low = mask ^ good_high
        site = {"kind": "pin", "cell": cell, "pin": pin, "net": source, "output": net,
                "want": must_high, "care": must_high | must_low, "depth": depth}
        sites.append(site)
        if len(netlist.loads.get(source, [])) == 1 and netlist.key(source).startswith("net:"):
            sites += pin_sites(rectifier, netlist, source, must_high, must_high | must_low, depth - 1, values)
    return sites


def swapped_graph(reference, changed, old_keys, new_keys):
    """The released RTL with each changed signal taken from the new RTL: the new function of every node."""
    merged = logic.Graph()
    merged.constants = dict(reference.graph.constants)
    merged.constants.update(changed.graph.constants)
    for key, (expression, sources) in changed.graph.gates.items():
        merged.gates[f"new:{key}"] = (expression, {pin: f"new:{source}" if source in changed.graph.gates else source
                                                   for pin, source in sources.items()})
    swap = {old_keys[name]: new_keys[name] for name in old_keys}
    for key, (expression, sources) in reference.graph.gates.items():
        if key in swap:
            merged.gates[f"old:{key}"] = (("var", "A"), {"A": f"new:{swap[key]}"})
        else:
            merged.gates[f"old:{key}"] = (expression, {pin: f"old:{source}" if source in reference.graph.gates else source
                                                       for pin, source in sources.items()})
    return merged


def add_term(patched, term):
    """Copy a term's gates into the netlist graph, read from the nets that hold its inputs."""
    prefix = f"{term['name']}:"
    graph = term["graph"].graph
    for bit_name, (net, inverted) in term["nets"].items():
        source = f"net:{net}" if f"net:{net}" in patched.gates else f"port:{net}"
        patched.gates[f"{prefix}port:{bit_name}"] = (("not", ("var", "A")) if inverted else ("var", "A"), {"A": source})
    for key, (expression, sources) in graph.gates.items():
        patched.gates[prefix + key] = (expression, {
            pin: source if source in graph.constants else prefix + source for pin, source in sources.items()})
        for source in sources.values():
            if source in graph.constants:
                patched.constants[source] = graph.constants[source]
    return prefix + term["graph"].outputs()[term["output"]]


def table_expression(entries, names):
    """The sum of the table's true rows over named inputs, as an expression."""
    expression = ("const", 0)
    for bits, value in sorted(entries.items()):
        if not value:
            continue
        row = ("const", 1)
        for place, name in enumerate(names):
            literal = ("var", name) if (bits >> place) & 1 else ("not", ("var", name))
            row = literal if row == ("const", 1) else ("and", row, literal)
        expression = row if expression == ("const", 0) else ("or", expression, row)
    return expression


def choose_site(args, netlist, rectifier, net, want, values, mask, pool, genlib, work):
    """The cheapest site of a point on the patterns: the net itself or a pin on the way to it.

    The values are those of the patched netlist, with every point at its new
    value, so that a site may read a net that another point changes.
    """
    options = [{"kind": "net", "net": net, "output": net, "want": want, "care": mask, "depth": 0}]
    options += pin_sites(rectifier, netlist, net, want, mask, 2, values)

    def pool_loop(site):
        return rectifier.downstream([f"net:{site['output']}"]) | {f"net:{site['output']}"}

    best = None
    for site in options:
        if site["kind"] == "net":
            cell = netlist.drivers[net][0]
            old = rectifier.evaluate(f"net:{net}", {}, values)
        else:
            cell = site["cell"]
            old = values[f"net:{site['net']}"]
        candidates = [item for item in pool(cell, site["net"], site["output"])]
        divisors, entries = None, None
        if site["kind"] == "pin" and site["want"] & site["care"] in (0, site["care"]):
            # Tie a pin whose value no longer matters to another input of its
            # own cell that holds the wanted value wherever the pin counts.
            constant = site["care"] if site["want"] & site["care"] else 0
            for pin, source in sorted(netlist.cells[site["cell"]][1].items()):
                if pin != site["pin"] and f"net:{source}" in values and f"net:{source}" not in pool_loop(site) \
                        and values[f"net:{source}"] & site["care"] == constant:
                    divisors, entries = [source], {bits: (bits >> 1) & 1 for bits in range(4)}
                    break
        if entries is None:
            divisors, entries = resubstitute(old, site["want"], site["care"], candidates, mask, limit=args.divisors)
        if entries is None:
            continue
        variables = ["old"] + [f"d{place}" for place in range(len(divisors))]
        for bits in range(2 ** len(variables)):
            entries.setdefault(bits, bits & 1)
        same = [place for place in range(1, len(variables))
                if all(value == (bits >> place) & 1 for bits, value in entries.items())]
        if same and site["kind"] == "pin" and not divisors[same[0] - 1].startswith("term:"):
            # Rewire the pin to a released net that already holds its new value
            divisors = [divisors[same[0] - 1]]
            entries = {bits: (bits >> 1) & 1 for bits in range(4)}
            trial = []
            site = dict(site, rewire=divisors[0])
        else:
            try:
                trial = map_patch(work / "sites", None, {name: None for name in variables},
                                  {"y": table_code(entries, variables)}, None, genlib, None)
            except logic.LogicError as error:
                logic.say(f"patch: point {net} skips a site: {error}")
                continue
        cost = (len(trial), site["depth"], len(divisors))
        where = f"pin {site['cell']}.{site['pin']}" if site["kind"] == "pin" else f"net {net}"
        logic.say(f"patch: point {net} at {where} reads {', '.join(divisors) or 'nothing more'}, {len(trial)} gates")
        if best is None or cost < best[0]:
            best = (cost, dict(site, divisors=divisors, entries=entries, point=net))
    if best is None:
        raise logic.LogicError(f"point {net} is no function of its old value and {args.divisors} more nets")
    return best[1]


def patch_graph(graph, netlist, sites, term_keys):
    """The netlist graph with every site's function in place."""
    patched = logic.Graph()
    patched.gates = dict(graph.gates)
    patched.constants = dict(graph.constants)
    for number, site in enumerate(sites):
        names = [f"v{place}" for place in range(1 + len(site["divisors"]))]
        sources = [term_keys.get(name, f"net:{name}") for name in site["divisors"]]
        if site["kind"] == "net":
            patched.gates[f"site{number}:old"] = graph.gates[f"net:{site['net']}"]
            sources = [f"site{number}:old"] + sources
            patched.gates[f"net:{site['net']}"] = (table_expression(site["entries"], names), dict(zip(names, sources)))
        else:
            sources = [f"net:{site['net']}"] + sources
            patched.gates[f"site{number}:value"] = (table_expression(site["entries"], names), dict(zip(names, sources)))
            expression, inputs = graph.gates[f"net:{site['output']}"]
            patched.gates[f"net:{site['output']}"] = (expression, dict(inputs, **{site["pin"]: f"site{number}:value"}))
    state, stack = {}, []
    for start in patched.gates:
        if start in state:
            continue
        stack.append((start, iter(patched.gates[start][1].values())))
        state[start] = 1
        while stack:
            key, sources = stack[-1]
            source = next(sources, None)
            if source is None:
                state[key] = 2
                stack.pop()
            elif source in patched.gates:
                if state.get(source) == 1:
                    raise logic.LogicError(f"the patch closes a loop through {source}")
                if source not in state:
                    state[source] = 1
                    stack.append((source, iter(patched.gates[source][1].values())))
    return patched


def main():
    parser = argparse.ArgumentParser(description="Choose patch points for changed signals and map the patch onto spare cells.")
    logic.design_arguments(parser)
    parser.add_argument("--changed", required=True, help="the new RTL's reference, as Yosys JSON")
    parser.add_argument("--signal", nargs="+", required=True,
                        help="signals whose function changes, or reg:NAME for a register's data input")
    parser.add_argument("--targets", nargs="*", default=[], help="more signals that differ, for patterns")
    parser.add_argument("--term", nargs="*", default=[], help="FILE:TOP:BINDING of a term that the patch may build")
    parser.add_argument("--matches", nargs="+", required=True, help="match tables of scripts/eco_match.py")
    parser.add_argument("--spares", required=True, help="spare cell table with places")
    parser.add_argument("--def", dest="def_file", required=True, help="released DEF, for the places of the cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, for the cell sizes")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--divisors", type=int, default=3, help="most released nets that one patch function reads")
    parser.add_argument("--rounds", type=int, default=8, help="rounds of site proofs and counterexamples")
    parser.add_argument("--focus-models", type=int, default=24)
    parser.add_argument("--focus-copies", type=int, default=16)
    parser.add_argument("--out", required=True, help="folder of the connection list and its tables")
    args = parser.parse_args()
    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(args.work)
    masters, registers, netlist, graph, reference = logic.load_design(args)
    changed_bits = work / (pathlib.Path(args.changed).stem + "_changed_bits.json")
    logic.bit_blast(args.changed, changed_bits, ["u_fill.*"], work / (changed_bits.stem + ".log"))
    changed = logic.Reference(changed_bits, set(registers.values()), masters)
    old_keys = {name: signal_key(reference, name) for name in args.signal}
    new_keys = {name: signal_key(changed, name) for name in args.signal}

    terms = [read_term(spec, work, masters, number) for number, spec in enumerate(args.term)]
    term_signals = [signal_key(reference, signal) for term in terms for signal in term["ports"].values()]

    # Find patterns under which the change shows
    models = []
    targets = list(dict.fromkeys(args.signal + args.targets))
    pairs = [(signal_key(reference, name), signal_key(changed, name), False) for name in targets]
    found = logic.find_patterns(pairs, (reference.graph, changed.graph), work / "focus", threads=args.threads,
                                count=args.focus_models, timeout=args.timeout, share=0.25)
    for name, found_models in zip(targets, found):
        if found_models is None:
            logic.say(f"patch: {name} is the same in both releases")
            continue
        logic.say(f"patch: {name} differs, {len(found_models)} patterns from the solver")
        for model in found_models:
            models.extend([model] * args.focus_copies)
    width = args.patterns + len(models)
    mask = (1 << width) - 1
    logic.say(f"patch: {args.patterns} random and {len(models)} focused patterns, {time.time() - started:.0f} s")

    # Simulate both releases and the netlist
    fanout = defaultdict(list)
    for key, (expression, sources) in reference.graph.gates.items():
        for source in sources.values():
            fanout[source].append(key)
    reach, stack = set(old_keys.values()), list(old_keys.values())
    while stack:
        for after in fanout[stack.pop()]:
            if after not in reach:
                reach.add(after)
                stack.append(after)
    fill_signals = {name: reference.signal(name) for name in reference.signals if name.startswith("u_fill.")}

    def simulate(models, random_width=None, offset=0):
        random_width = args.patterns if random_width is None else random_width
        new_values = logic.Simulator(changed.graph, random_width, focus=models, offset=offset).run(
            list(new_keys.values()) + list(changed.flop_inputs.values()) + list(changed.outputs().values()))
        old_values = logic.Simulator(reference.graph, random_width, focus=models, offset=offset).run(
            list(reach) + list(reference.flop_inputs.values()) + list(reference.outputs().values())
            + list(fill_signals.values()) + term_signals)
        swapped = logic.Simulator(reference.graph, random_width, focus=models, offset=offset)
        for name, key in old_keys.items():
            swapped.values[key] = new_values[new_keys[name]]
        swapped_values = swapped.run(list(reach) + list(reference.flop_inputs.values()))
        net_values = logic.Simulator(graph, random_width, focus=models, offset=offset).run(list(graph.gates))
        logic.say(f"patch: simulated both releases and the netlist on {random_width + len(models)} patterns, "
                  f"{time.time() - started:.0f} s")
        return new_values, old_values, swapped_values, net_values

    new_values, old_values, swapped_values, net_values = simulate(models)

    # Check the cut points and that the named signals hold the whole change
    flop_inputs = netlist.flop_inputs()
    wrong = [name for name, key in reference.flop_inputs.items() if net_values[flop_inputs[name]] != old_values[key]]
    wrong += [name for name, key in reference.outputs().items() if net_values.get(netlist.key(name)) != old_values[key]]
    if wrong:
        raise logic.LogicError(f"{len(wrong)} registers or outputs of the netlist differ from the released RTL, "
                               f"{', '.join(wrong[:5])} first")
    stray = [name for name, key in reference.flop_inputs.items()
             if swapped_values.get(key, old_values[key]) != new_values[changed.flop_inputs[name]]]
    if stray:
        raise logic.LogicError(f"{len(stray)} registers change other than through {', '.join(args.signal)}, "
                               f"{', '.join(stray[:4])} first")
    wanted = {name: new_values[changed.flop_inputs[name]] for name in reference.flop_inputs}
    wanted.update({name: new_values[key] for name, key in changed.outputs().items()})
    logic.say(f"patch: {len(args.signal)} changed signals carry the whole change on all {width} patterns")

    # Collect candidate points, each tree by its root
    changed_keys = [key for key in reach if old_values[key] != swapped_values[key]]
    names = defaultdict(list)
    for name, bit in reference.signals.items():
        names[reference.key(bit)].append(name)
    index = defaultdict(list)
    for key, value in net_values.items():
        if key.startswith("net:") and min(count(value), width - count(value)) >= RARE:
            index[value].append((key[4:], 0))
            index[mask ^ value].append((key[4:], 1))
    candidates = defaultdict(list)
    for key in changed_keys:
        for net, polarity in index.get(old_values[key], []):
            root, between = logic.tree_root(netlist, net)
            inverted = polarity ^ between
            option = {"new": swapped_values[key] ^ (mask if inverted else 0), "key": key, "inverted": inverted,
                      "name": (names.get(key) or [key])[0]}
            if all(other["new"] != option["new"] for other in candidates[root]):
                candidates[root].append(option)
    logic.say(f"patch: {len(changed_keys)} nodes of the RTL change, {len(candidates)} candidate roots in the netlist")

    # Choose the points, and prove each point's released function
    rectifier = Rectifier(netlist, graph, net_values, wanted, mask)
    excluded = set()
    while True:
        points, failing = choose_points(rectifier, {net: list(options) for net, options in candidates.items()}, excluded)
        if points is None:
            raise logic.LogicError(f"no set of patch points found; {len(failing)} endpoints still differ, "
                                   f"{', '.join(sorted(failing)[:8])} first")
        chosen = {net: next(option for option in candidates[net] if option["new"] == value)
                  for net, value in points.items()}
        pairs = [(option["key"], f"net:{net}", bool(option["inverted"])) for net, option in chosen.items()]
        verdicts = logic.prove_pairs(pairs, (reference.graph, graph), work / "point_proofs",
                                     threads=args.threads, timeout=args.timeout)
        for net, (verdict, seconds, model) in zip(chosen, verdicts):
            chosen[net]["proof"] = (verdict, seconds)
            logic.say(f"patch: point {net} is {chosen[net]['name']}{' inverted' if chosen[net]['inverted'] else ''}, "
                      f"{verdict} in {seconds:.1f} s")
        unproved = [net for net, (verdict, seconds, model) in zip(chosen, verdicts) if verdict != "proved"]
        if not unproved:
            break
        excluded.update(unproved)

    # Add patterns for points whose released value is nearly constant, then simulate again
    pairs = []
    for net, option in chosen.items():
        ones = count(old_values[option["key"]])
        if min(ones, width - ones) < RARE_POINT:
            reference.graph.constants["const:0"] = 0
            pairs.append((option["key"], "const:0", ones > width // 2))
    if pairs:
        found = logic.find_patterns(pairs, (reference.graph, reference.graph), work / "rare", threads=args.threads,
                                    count=args.focus_models, timeout=args.timeout)
        added = [model for found_models in found if found_models for model in found_models
                 for copy in range(args.focus_copies)]
        logic.say(f"patch: {len(pairs)} points are nearly constant, {len(added)} more patterns")
        models += added
        width = args.patterns + len(models)
        mask = (1 << width) - 1
        new_values, old_values, swapped_values, net_values = simulate(models)
        wanted = {name: new_values[changed.flop_inputs[name]] for name in reference.flop_inputs}
        wanted.update({name: new_values[key] for name, key in changed.outputs().items()})
        rectifier = Rectifier(netlist, graph, net_values, wanted, mask)
        for net, option in chosen.items():
            points[net] = swapped_values[option["key"]] ^ (mask if option["inverted"] else 0)
        if rectifier.failing(points)[0]:
            raise logic.LogicError("the patch points no longer hold on the added patterns")
        index = defaultdict(list)
        for key, value in net_values.items():
            if key.startswith("net:") and min(count(value), width - count(value)) >= RARE:
                index[value].append((key[4:], 0))
                index[mask ^ value].append((key[4:], 1))

    # Simulate each term on the RTL signals it reads
    for term in terms:
        simulator = logic.Simulator(term["graph"].graph, args.patterns, focus=models)
        for bit_name, signal in term["ports"].items():
            simulator.values[f"port:{bit_name}"] = old_values[signal_key(reference, signal)]
        output_key = term["graph"].outputs()[term["output"]]
        term["value"] = simulator.run([output_key])[output_key]
        logic.say(f"patch: term {term['top']} is high in {count(term['value'])} of {width} patterns")

    # Add patterns for each mix of a point's released value and each term, where few patterns hold it
    probes = []
    for term in terms:
        prefix = f"{term['name']}:"
        for key, (expression, sources) in term["graph"].graph.gates.items():
            inputs = {}
            for pin, source in sources.items():
                if source.startswith("port:"):
                    inputs[pin] = signal_key(reference, term["ports"][source[5:]])
                elif source in term["graph"].graph.constants:
                    reference.graph.constants[source] = term["graph"].graph.constants[source]
                    inputs[pin] = source
                else:
                    inputs[pin] = prefix + source
            if prefix + key not in reference.graph.gates:
                reference.graph.add(prefix + key, expression, inputs)
        term_key = prefix + term["graph"].outputs()[term["output"]]
        for net, option in chosen.items():
            old = old_values[option["key"]]
            for high_old in (0, 1):
                for high_term in (0, 1):
                    cell = (old if high_old else mask ^ old) & (term["value"] if high_term else mask ^ term["value"])
                    if count(cell) >= RARE_POINT:
                        continue
                    probe = f"probe:{len(probes)}"
                    reference.graph.add(probe, ("and", ("xor", ("var", "A"), ("const", 1 - high_old)),
                                                ("xor", ("var", "B"), ("const", 1 - high_term))),
                                        {"A": option["key"], "B": term_key})
                    probes.append(probe)
    if probes:
        reference.graph.constants["const:0"] = 0
        found = logic.find_patterns([(probe, "const:0", False) for probe in probes], (reference.graph, reference.graph),
                                    work / "mixes", threads=args.threads, count=args.focus_models // 2,
                                    timeout=args.timeout, share=0.25)
        added = [model for found_models in found if found_models for model in found_models
                 for copy in range(args.focus_copies)]
        never = sum(found_models is None for found_models in found)
        logic.say(f"patch: {len(probes)} mixes of a point and a term are rare, {never} never occur, "
                  f"{len(added)} more patterns")
        models += added
        width = args.patterns + len(models)
        mask = (1 << width) - 1
        new_values, old_values, swapped_values, net_values = simulate(models)
        wanted = {name: new_values[changed.flop_inputs[name]] for name in reference.flop_inputs}
        wanted.update({name: new_values[key] for name, key in changed.outputs().items()})
        rectifier = Rectifier(netlist, graph, net_values, wanted, mask)
        for net, option in chosen.items():
            points[net] = swapped_values[option["key"]] ^ (mask if option["inverted"] else 0)
        if rectifier.failing(points)[0]:
            raise logic.LogicError("the patch points no longer hold on the added patterns")
        index = defaultdict(list)
        for key, value in net_values.items():
            if key.startswith("net:") and min(count(value), width - count(value)) >= RARE:
                index[value].append((key[4:], 0))
                index[mask ^ value].append((key[4:], 1))
        for term in terms:
            simulator = logic.Simulator(term["graph"].graph, args.patterns, focus=models)
            for bit_name, signal in term["ports"].items():
                simulator.values[f"port:{bit_name}"] = old_values[signal_key(reference, signal)]
            output_key = term["graph"].outputs()[term["output"]]
            term["value"] = simulator.run([output_key])[output_key]

    # Keep the patch's own fanout out of its inputs, so that no loop forms
    forbidden = rectifier.downstream([f"net:{net}" for net in points]) | {f"net:{net}" for net in points}

    # Resolve the term inputs to proved nets
    matches = defaultdict(list)
    for path in args.matches:
        for signal, found_nets in read_matches(path).items():
            matches[signal].extend(found_nets)
    # A term may read a net that a point changes, and then reads its new value,
    # as the new RTL does; the loop check of the patched graph stops a cycle.
    for term in terms:
        term["nets"] = {}
        for bit_name, signal in term["ports"].items():
            if signal.startswith("reg:"):
                term["nets"][bit_name] = (flop_inputs[signal[4:]][4:], False)
                continue
            usable = matches.get(signal, [])
            if not usable:
                raise logic.LogicError(f"no proved net holds {signal}")
            term["nets"][bit_name] = min(usable, key=lambda item: (f"net:{item[0]}" in forbidden, item[1],
                                                                   len(netlist.loads.get(item[0], [])), item[0]))

    # Pool the released nets that a patch function may read
    places = read_places(args.def_file, read_sizes(args.lef))
    rtl_nets = {}
    for name, key in fill_signals.items():
        value = old_values[key]
        if min(count(value), width - count(value)) < RARE:
            continue
        for net, polarity in index.get(value, []):
            rtl_nets.setdefault(logic.tree_root(netlist, net)[0], name)
    logic.say(f"patch: {len(rtl_nets)} released nets hold an RTL signal of the unit and may feed the patch")
    world = {}

    def pool_for(site_cell, old_net, output):
        here = places.get(site_cell, (0.0, 0.0))
        loop = rectifier.downstream([f"net:{output}"]) | {f"net:{output}"}
        local = set()
        stack = [(old_net, 4)]
        while stack:
            current, depth = stack.pop()
            driver = netlist.drivers.get(current)
            if driver and driver[0] in netlist.cells and depth:
                for pin, source in netlist.cells[driver[0]][1].items():
                    if pin != driver[1] and f"net:{source}" in net_values:
                        local.add(source)
                        if not masters[netlist.cells[driver[0]][0]]["sequential"]:
                            stack.append((source, depth - 1))
        found = [(f"term:{term['name']}", term["value"]) for term in terms]
        nets = sorted((set(rtl_nets) | local) - {old_net},
                      key=lambda net: (distance(here, places.get(netlist.drivers.get(net, ("",))[0], (1e9, 1e9))), net))
        found += [(net, world[f"net:{net}"]) for net in nets if f"net:{net}" in world and f"net:{net}" not in loop]
        return found

    # Find where and how each point is patched at the least cost, and prove each point
    # A site is chosen on the patterns, then every point of the patched netlist
    # is proved against its new function. A counterexample joins the patterns
    # and the points are chosen again, so that the patterns never stand in for
    # the proof.
    spares = read_spares(args.spares, read_sizes(args.lef))
    genlib = out / "spare_cells.genlib"
    write_genlib(genlib, spares, masters)
    merged = swapped_graph(reference, changed, old_keys, new_keys)
    sites = {}
    for round_ in range(args.rounds):
        world = rectifier.world(points)
        for term in terms:
            simulator = logic.Simulator(term["graph"].graph, 0, focus=[])
            simulator.mask = mask
            for bit_name, (net, inverted) in term["nets"].items():
                simulator.values[f"port:{bit_name}"] = world[netlist.key(net)] ^ (mask if inverted else 0)
            output_key = term["graph"].outputs()[term["output"]]
            term["value"] = simulator.run([output_key])[output_key]
        for net in chosen:
            if net not in sites:
                sites[net] = choose_site(args, netlist, rectifier, net, points[net], world, mask, pool_for, genlib, work)
        term_keys = {f"term:{term['name']}": f"{term['name']}:" + term["graph"].outputs()[term["output"]]
                     for term in terms}
        patched = patch_graph(graph, netlist, [sites[net] for net in chosen], term_keys)
        for term in terms:
            add_term(patched, term)
        pairs = [(f"old:{option['key']}", f"net:{net}", bool(option["inverted"])) for net, option in chosen.items()]
        verdicts = logic.prove_pairs(pairs, (merged, patched), work / f"site_proofs_{round_}",
                                     threads=args.threads, timeout=args.timeout)
        added = []
        for net, (verdict, seconds, model) in zip(chosen, verdicts):
            sites[net]["proof"] = (verdict, seconds)
            logic.say(f"patch: point {net} of the patched netlist is {verdict} in {seconds:.1f} s")
            if verdict == "refuted":
                added += [model] * 4
                del sites[net]
            elif verdict == "undecided":
                raise logic.LogicError(f"the proof of point {net} in the patched netlist is undecided")
        if not added:
            break
        extra = simulate(added, 0, len(models))
        models += added
        width = args.patterns + len(models)
        mask = (1 << width) - 1
        for old_dict, new_dict in zip((new_values, old_values, swapped_values, net_values), extra):
            for key in old_dict:
                old_dict[key] |= new_dict[key] << (width - len(added))
        wanted = {name: new_values[changed.flop_inputs[name]] for name in reference.flop_inputs}
        wanted.update({name: new_values[key] for name, key in changed.outputs().items()})
        rectifier = Rectifier(netlist, graph, net_values, wanted, mask)
        for net, option in chosen.items():
            points[net] = swapped_values[option["key"]] ^ (mask if option["inverted"] else 0)
        sites = {}
        logic.say(f"patch: {len(added)} counterexamples join the patterns, {width} now")
    else:
        raise logic.LogicError(f"the points are not proved after {args.rounds} rounds")
    sites = [dict(sites[net], point=net) for net in chosen]

    # Check every register and output of the patched netlist on the patterns
    endpoints = {key: name for key, name in rectifier.endpoints.items() if name in wanted}
    patched_values = logic.Simulator(patched, args.patterns, focus=models).run(list(endpoints))
    left = [name for key, name in endpoints.items() if patched_values[key] != wanted[name]]
    if left:
        raise logic.LogicError(f"the patched netlist leaves {len(left)} endpoints wrong, {', '.join(left[:5])} first")
    logic.say(f"patch: the patched netlist gives every register and output its new value on all {width} patterns")

    # Write the patch module and map it onto the spare types
    inputs = {}

    def input_for(net):
        for name, known in inputs.items():
            if known == net:
                return name
        name = f"in{len(inputs)}"
        inputs[name] = net
        return name

    used_terms = [term for term in terms if any(f"term:{term['name']}" in site["divisors"] for site in sites)]
    instances = []
    for term in used_terms:
        term_pins = defaultdict(dict)
        for bit_name, (net, inverted) in term["nets"].items():
            port, _, rest = bit_name.partition("[")
            term_pins[port][int(rest[:-1]) if rest else 0] = ("~" if inverted else "") + input_for(net)
        connections = ", ".join(f".{port}({{{', '.join(bits[place] for place in sorted(bits, reverse=True))}}})"
                                for port, bits in term_pins.items())
        instances.append(f"{term['top']} u_{term['name']} ({connections}, .{term['output']}({term['name']}));")
    outputs, site_of = {}, {}
    for number, site in enumerate(sites):
        if "rewire" in site:
            continue
        old_net = f"{args.prefix}{site['net']}_old" if site["kind"] == "net" else site["net"]
        variables = [input_for(old_net)] + [name[5:] if name.startswith("term:") else input_for(name)
                                            for name in site["divisors"]]
        outputs[f"site{number}"] = table_code(site["entries"], variables)
        site_of[f"site{number}"] = site
    best = None
    for script in (None, "+strash;dch,-f;map,-a;topo"):
        gates = map_patch(out, [term["source"] for term in used_terms], inputs, outputs,
                          [(term["name"], instance) for term, instance in zip(used_terms, instances)], genlib, script)
        logic.say(f"patch: {'area mapping' if script else 'default mapping'} gives {len(gates)} gates")
        if best is None or len(gates) < len(best[1]):
            best = (script, gates)
    gates = map_patch(out, [term["source"] for term in used_terms], inputs, outputs,
                      [(term["name"], instance) for term, instance in zip(used_terms, instances)], genlib, best[0])

    # Take a released complement instead of a new inverter on an input
    complements = {}
    for signal, found_nets in matches.items():
        for net, inverted in found_nets:
            for other, other_inverted in found_nets:
                if inverted != other_inverted and f"net:{other}" not in forbidden:
                    complements.setdefault(net, other)
    renamed = {}
    kept = []
    for gate in gates:
        source = gate["pins"].get("A")
        if spare_kind(gate["master"]) == "inv" and inputs.get(source) in complements \
                and gate["pins"]["Y"] not in outputs:
            renamed[gate["pins"]["Y"]] = complements[inputs[source]]
            continue
        kept.append(gate)
    for gate in kept:
        for pin, value in list(gate["pins"].items()):
            if pin != "Y" and value in renamed:
                gate["pins"][pin] = input_for(renamed[value])
    if len(kept) < len(gates):
        logic.say(f"patch: {len(gates) - len(kept)} input inverters replaced by released complements")
    gates = kept
    write_patch_results(args, out, netlist, places, spares, gates, inputs, site_of, chosen, sites, started)


def write_patch_results(args, out, netlist, places, spares, gates, inputs, site_of, chosen, sites, started):
    """Name the new nets, give each gate a spare and write the connection list and its tables."""
    net_name = dict(inputs)
    for name, site in site_of.items():
        if site["kind"] == "net":
            net_name[name] = site["net"]
        else:
            net_name[name] = f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', site['cell'])}_{site['pin']}"
    wire_count = 0
    for gate in gates:
        output = gate["pins"]["Y"]
        if output not in net_name:
            net_name[output] = f"{args.prefix}n{wire_count}"
            wire_count += 1
    driver_of = {gate["pins"]["Y"]: gate for gate in gates}
    readers = defaultdict(list)
    for gate in gates:
        for pin, value in gate["pins"].items():
            if pin != "Y":
                readers[value].append(gate)
    moved = {site["net"]: netlist.drivers[site["net"]] for site in sites if site["kind"] == "net"}

    def place_of_net(net):
        if net.startswith(args.prefix) and net.endswith("_old"):
            return places.get(moved[net[len(args.prefix):-4]][0])
        driver = netlist.drivers.get(net)
        return places.get(driver[0]) if driver else None

    def sources(gate, placed):
        found = []
        for pin, value in gate["pins"].items():
            if pin == "Y":
                continue
            if value in driver_of:
                other = driver_of[value]["name"]
                found.append(placed[other]["place"] if other in placed else None)
            else:
                found.append(place_of_net(net_name[value]))
        return found

    def loads(gate, placed):
        output = gate["pins"]["Y"]
        found = [placed[reader["name"]]["place"] if reader["name"] in placed else None for reader in readers[output]]
        if output in site_of:
            site = site_of[output]
            if site["kind"] == "net":
                found += [places.get(cell) for cell, pin in netlist.loads.get(site["net"], [])]
            else:
                found.append(places.get(site["cell"]))
        return found

    order, done = [], set(inputs)
    while len(order) < len(gates):
        progress = False
        for gate in gates:
            if gate not in order and all(value in done for pin, value in gate["pins"].items() if pin != "Y"):
                order.append(gate)
                done.add(gate["pins"]["Y"])
                progress = True
        if not progress:
            raise logic.LogicError("the mapped patch has a loop")
    gates = order
    for number, gate in enumerate(gates):
        gate["name"] = f"g{number}"
    assign_spares(netlist, places, spares, gates, sources, loads)
    placed = {gate["name"]: gate["spare"] for gate in gates}
    for gate in gates:
        here = gate["spare"]["place"]
        in_places = [place for place in sources(gate, placed) if place]
        out_places = [place for place in loads(gate, placed) if place]
        gate["in_um"] = max((distance(place, here) for place in in_places), default=0.0)
        gate["out_um"] = max((distance(here, place) for place in out_places), default=0.0)

    # Connection list
    writer = f"scripts/eco_patch.py from {args.netlist}"
    lines = [f"# connection list of a metal-only ECO, written by {writer}"]
    for net, (cell, pin) in moved.items():
        lines.append(f"connect\t{cell}\t{pin}\t{args.prefix}{net}_old")
    for gate in gates:
        spare = gate["spare"]["name"]
        lines.append(f"connect\t{spare}\tY\t{net_name[gate['pins']['Y']]}")
        for pin, value in sorted(gate["pins"].items()):
            if pin != "Y":
                lines.append(f"connect\t{spare}\t{pin}\t{net_name[value]}")
    for name, site in site_of.items():
        if site["kind"] == "pin":
            lines.append(f"connect\t{site['cell']}\t{site['pin']}\t{net_name[name]}")
    for site in sites:
        if "rewire" in site:
            lines.append(f"connect\t{site['cell']}\t{site['pin']}\t{site['rewire']}")
    (out / "connections.tsv").write_text("\n".join(lines) + "\n")

    # Gate, point and site tables
    rows = [f"# spare cells of the patch, written by {writer}",
            "gate\tkind\tspare\tmaster\tgroup\tgroup_rank\tx_um\ty_um\tin_um\tout_um\toutput\tinputs"]
    for gate in gates:
        spare = gate["spare"]
        rows.append("\t".join([gate["name"], spare_kind(gate["master"]), spare["name"], spare["master"],
                               spare["group"], str(gate["rank"]), f"{spare['place'][0]:.2f}", f"{spare['place'][1]:.2f}",
                               f"{gate['in_um']:.1f}", f"{gate['out_um']:.1f}", net_name[gate["pins"]["Y"]],
                               " ".join(f"{pin}={net_name[value]}" for pin, value in sorted(gate["pins"].items())
                                        if pin != "Y")]))
    (out / "gates.tsv").write_text("\n".join(rows) + "\n")
    rows = [f"# patch points and where each is patched, written by {writer}",
            "point\tdriver\tmaster\tloads\ttree_loads\trtl\tpolarity\tproof\tproof_s\tsite\treads\tnew_value"]
    for site in sites:
        net = site["point"]
        option = chosen[net]
        cell, pin = netlist.drivers[net]
        where = "net" if site["kind"] == "net" else f"{site['cell']}.{site['pin']}"
        reads = " ".join([site["net"] if site["kind"] == "pin" else f"{net} (old)"] + site["divisors"])
        table = " ".join(f"{bits:0{1 + len(site['divisors'])}b}:{value}" for bits, value in sorted(site["entries"].items()))
        rows.append("\t".join([net, cell, netlist.cells[cell][0], str(len(netlist.loads[net])),
                               str(len(logic.tree_loads(netlist, net))), option["name"],
                               "complement" if option["inverted"] else "equal", option["proof"][0],
                               f"{option['proof'][1]:.1f}", where, reads, table]))
    (out / "points.tsv").write_text("\n".join(rows) + "\n")
    kinds = Counter(spare_kind(gate["master"]) for gate in gates)
    logic.say(f"patch: {len(sites)} points, {len(gates)} spare cells "
              f"({', '.join(f'{number} {kind}' for kind, number in sorted(kinds.items()))}), longest hop "
              f"{max((max(gate['in_um'], gate['out_um']) for gate in gates), default=0.0):.1f} um")
    logic.say(f"patch: done in {time.time() - started:.0f} s, connection list {out / 'connections.tsv'}")


if __name__ == "__main__":
    try:
        main()
    except logic.LogicError as error:
        sys.exit(f"patch: {error}")
