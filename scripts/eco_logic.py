#!/usr/bin/env python3
# Gate-level logic for metal-only ECOs

import gzip
import json
import pathlib
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class LogicError(Exception):
    pass


def plain(name):
    """Netlist name without escapes, as a dictionary key."""
    return name.strip().lstrip("\\").replace("\\", "")


def say(text):
    print(text, flush=True)


# Boolean expressions
# An expression is a tuple: ("var", name), ("const", 0 or 1), ("not", a),
# or ("and" | "or" | "xor", a, b).

def parse_function(text):
    """Parse a Liberty function, binding ! and ' before ^, then *, then +."""
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", unary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                raise LogicError(f"unbalanced function {text!r}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise LogicError(f"unparsed function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def chain(inner, operators, kind):
        def parse():
            node = inner()
            while peek()[0] == "op" and peek()[1] in operators:
                take()
                node = (kind, node, inner())
            return node
        return parse

    exclusive = chain(unary, "^", "xor")
    both = chain(exclusive, "*&", "and")
    either = chain(both, "+|", "or")
    node = either()
    if position != len(tokens):
        raise LogicError(f"unparsed function {text!r}")
    return node


def expression_vars(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_vars(child, found)
    return found


def python_code(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return f"(m ^ {python_code(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(node[1])} {operator} {python_code(node[2])})"


def verilog_code(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_code(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(node[1], names)} {operator} {verilog_code(node[2], names)})"


# Liberty cells

def read_liberty(paths):
    """Pins, directions, bus widths and output functions of every cell."""
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        widths = {name: int(width) for name, width in
                  re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, end = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            body = text[match.end():end]
            cell = {"pins": {}, "functions": {}, "widths": {},
                    "sequential": bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)),
                    "flop": bool(re.search(r"\bff\s*\(", body))}
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                inner = body[group.end():group.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", inner)
                if not direction:
                    continue
                name = group.group(2)
                cell["pins"][name] = direction.group(1)
                if group.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", inner)
                    cell["widths"][name] = widths.get(bus_type.group(1), 1) if bus_type else 1
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
                if function and direction.group(1) == "output":
                    cell["functions"][name] = parse_function(function.group(1))
            masters.setdefault(match.group(1), cell)
    return masters


# Logic graphs
# A graph maps every signal key to the gate that drives it: an expression
# over named inputs and the keys those inputs read. Keys without a gate are
# cut points, named by what they stand for: "port:NAME", "reg:NAME" for a
# register's stored value, "box:INSTANCE.PIN" for a macro or clock gate
# output, "x:N" for an unknown value of the reference.

class Graph:
    def __init__(self):
        self.gates = {}
        self.constants = {}

    def add(self, key, expression, inputs):
        if key in self.gates:
            raise LogicError(f"{key} has two drivers")
        self.gates[key] = (expression, inputs)

    def cone(self, roots, stop=()):
        """Gates in the fan-in of the roots, inputs before outputs, and the cut points."""
        order, cuts, seen = [], set(), set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                key, done = stack.pop()
                if done:
                    order.append(key)
                    continue
                if key in seen:
                    continue
                seen.add(key)
                if key not in self.gates or key in stop:
                    cuts.add(key)
                    continue
                stack.append((key, True))
                for source in self.gates[key][1].values():
                    if source not in seen:
                        stack.append((source, False))
        return order, cuts


class Simulator:
    """Bit-parallel evaluation, one pattern per bit of a Python integer."""

    def __init__(self, graph, width=4096, seed=1, focus=(), offset=0):
        self.graph = graph
        self.random_width = width
        self.focus = list(focus)
        self.offset = offset
        self.width = width + len(self.focus)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.compiled = {}
        self.values = {}

    def pattern(self, key):
        if key in self.graph.constants:
            return self.mask if self.graph.constants[key] else 0
        # Draw each cut point with a bias that changes every 512 patterns, so
        # that wide ANDs and ORs of cut points also see both values.
        draw = random.Random(f"{self.seed}:{key}")
        value = 0
        for block in range(0, self.random_width, 512):
            bias = (0.5, 0.5, 0.2, 0.8, 0.05, 0.95, 0.35, 0.65)[(block // 512) % 8]
            bits = 0
            for word in range(0, 512, 64):
                word_bits = draw.getrandbits(64)
                if bias != 0.5:
                    word_bits = sum(1 << bit for bit in range(64) if draw.random() < bias)
                bits |= word_bits << word
            value |= bits << block
        value &= (1 << self.random_width) - 1
        # Append the focus patterns, which the SAT solver found for rare events
        # A cut point that a model leaves open takes a random bit that depends
        # on the model's place alone, so that patterns added later repeat.
        chunks = {}
        for index, model in enumerate(self.focus):
            bit = model.get(key)
            if bit is None:
                place = self.offset + index
                if place // 64 not in chunks:
                    chunks[place // 64] = random.Random(f"{self.seed}:{key}:focus:{place // 64}").getrandbits(64)
                bit = (chunks[place // 64] >> (place % 64)) & 1
            value |= bit << (self.random_width + index)
        return value

    def function(self, expression):
        code = self.compiled.get(expression)
        if code is None:
            code = eval(f"lambda v, m: {python_code(expression)}")
            self.compiled[expression] = code
        return code

    def run(self, roots):
        order, cuts = self.graph.cone(roots)
        for key in cuts:
            if key not in self.values:
                self.values[key] = self.pattern(key)
        values, mask = self.values, self.mask
        for key in order:
            if key in values:
                continue
            expression, inputs = self.graph.gates[key]
            values[key] = self.function(expression)({pin: values[source] for pin, source in inputs.items()}, mask)
        return values


# Released netlist

class Netlist:
    def __init__(self, path, masters, registers):
        text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.masters = masters
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.assigns = {plain(target): plain(source) for target, source in ASSIGN.findall(text)}
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{") and net.endswith("}"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    pins.update((f"{pin}[{len(bits) - 1 - index}]", plain(bit)) for index, bit in enumerate(bits))
                elif net:
                    pins[pin] = plain(net)
            if master not in masters:
                if pins:
                    raise LogicError(f"{path}: {plain(name)} is a {master}, which the libraries lack")
                continue
            self.cells[plain(name)] = (master, pins)
        self.registers = registers
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin.split("[")[0])
                if direction is None:
                    raise LogicError(f"{path}: {name} has pin {pin}, which {master} lacks")
                if direction == "output":
                    if net in self.drivers:
                        raise LogicError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))
        for port, direction in self.ports.items():
            if direction == "output" and port not in self.assigns:
                self.loads[port].append(("port", port))

    def flop_key(self, name):
        record = self.registers.get(name)
        return f"reg:{record}" if record else f"reg:{name}"

    def graph(self, scan_enable="scan_en"):
        """Combinational logic with flops, clock gates and macros as cut points."""
        graph = Graph()
        for port, direction in self.ports.items():
            if direction == "input":
                graph.constants["port:" + port] = 0 if port == scan_enable else None
        graph.constants = {key: value for key, value in graph.constants.items() if value is not None}
        for name, (master, pins) in self.cells.items():
            cell = self.masters[master]
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0]) != "output":
                    continue
                if not cell["sequential"] and pin in cell["functions"]:
                    expression = cell["functions"][pin]
                    inputs = {var: self.key(pins[var]) for var in expression_vars(expression) if var in pins}
                    missing = expression_vars(expression) - set(inputs)
                    if missing:
                        raise LogicError(f"{name} leaves {', '.join(sorted(missing))} open")
                    graph.add(self.key(net), expression, inputs)
                elif cell["flop"] and pin == "QN":
                    graph.add(self.key(net), ("not", ("var", "Q")), {"Q": self.flop_key(name)})
                elif cell["flop"] and pin == "Q":
                    graph.add(self.key(net), ("var", "Q"), {"Q": self.flop_key(name)})
                else:
                    graph.add(self.key(net), ("var", "Y"), {"Y": f"box:{name}.{pin}"})
        for target, source in self.assigns.items():
            graph.add(self.key(target), ("var", "A"), {"A": self.key(source)})
        return graph

    def key(self, net):
        if self.ports.get(net) == "input":
            return "port:" + net
        return "net:" + net

    def flop_inputs(self):
        """Each released register's data pin, by register name."""
        inputs = {}
        for name, (master, pins) in self.cells.items():
            if name in self.registers and "D" in pins:
                inputs[self.registers[name]] = self.key(pins["D"])
        return inputs


def read_registers(path):
    """Map each flop instance of the register record to the RTL register bit it holds."""
    registers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise LogicError(f"{path}: unparsed line {line[:80]!r}")
        if fields[1] != "kept" or fields[3] != "QN" or fields[4] != "inverted":
            raise LogicError(f"{path}: register {fields[0]} is {fields[1]} at {fields[3]}, {fields[4]}")
        registers[fields[2]] = fields[0]
    return registers


# Reference of the RTL, as gates

GATES = {
    "$_BUF_": ("var", "A"),
    "$_NOT_": ("not", ("var", "A")),
    "$_AND_": ("and", ("var", "A"), ("var", "B")),
    "$_OR_": ("or", ("var", "A"), ("var", "B")),
    "$_XOR_": ("xor", ("var", "A"), ("var", "B")),
    "$_NAND_": ("not", ("and", ("var", "A"), ("var", "B"))),
    "$_NOR_": ("not", ("or", ("var", "A"), ("var", "B"))),
    "$_XNOR_": ("not", ("xor", ("var", "A"), ("var", "B"))),
    "$_ANDNOT_": ("and", ("var", "A"), ("not", ("var", "B"))),
    "$_ORNOT_": ("or", ("var", "A"), ("not", ("var", "B"))),
    "$_MUX_": ("or", ("and", ("var", "A"), ("not", ("var", "S"))), ("and", ("var", "B"), ("var", "S"))),
}


def bit_names(netnames, name, info):
    bits = info["bits"]
    if len(bits) == 1 and "offset" not in info:
        return [name]
    offset = info.get("offset", 0)
    if info.get("upto"):
        return [f"{name}[{offset + len(bits) - 1 - index}]" for index in range(len(bits))]
    return [f"{name}[{offset + index}]" for index in range(len(bits))]


class Reference:
    """The RTL's reference, bit-blasted to simple gates and read from Yosys JSON."""

    def __init__(self, path, register_names, masters, scan_enable="scan_en"):
        design = json.loads(pathlib.Path(path).read_text())
        modules = [module for module in design["modules"].values()
                   if not module.get("attributes", {}).get("blackbox")]
        if len(modules) != 1:
            raise LogicError(f"{path} holds {len(modules)} modules, not one flat module")
        module = modules[0]
        self.names = defaultdict(list)
        self.signals = {}
        for name, info in module["netnames"].items():
            for bit_name, bit in zip(bit_names(module["netnames"], name, info), info["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(bit_name)
                    if not info.get("hide_name"):
                        self.signals[bit_name] = bit
        self.ports = {}
        self.graph = Graph()
        for name, port in module["ports"].items():
            for bit_name, bit in zip(bit_names(None, name, port), port["bits"]):
                self.ports[bit_name] = (port["direction"], bit)
                if port["direction"] == "input":
                    if name == scan_enable:
                        self.graph.constants[f"port:{bit_name}"] = 0
                    self.graph.add(self.key(bit), ("var", "A"), {"A": f"port:{bit_name}"})
        self.flop_inputs = {}
        unnamed = 0
        unknown = 0
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in GATES:
                out = "Y"
                self.graph.add(self.key(connections[out][0]), GATES[kind],
                               {pin: self.key(bits[0], unknown_of=f"{cell_name}.{pin}")
                                for pin, bits in connections.items() if pin != out})
            elif kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DFFE"):
                bit = connections["Q"][0]
                names = [name for name in self.names.get(bit, []) if name in register_names]
                if not names:
                    unnamed += 1
                    names = [f"{cell_name}.Q"]
                self.graph.add(self.key(bit), ("var", "Q"), {"Q": f"reg:{names[0]}"})
                self.flop_inputs[names[0]] = self.key(connections["D"][0], unknown_of=f"{cell_name}.D")
            elif kind.startswith("$"):
                raise LogicError(f"{path}: cell {cell_name} is a {kind}, not a simple gate")
            else:
                if kind not in masters:
                    raise LogicError(f"{path}: cell {cell_name} is a {kind}, which the libraries lack")
                for pin, bits in connections.items():
                    if masters[kind]["pins"].get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits):
                        pin_name = f"{pin}[{index}]" if len(bits) > 1 else pin
                        if isinstance(bit, int):
                            self.graph.add(self.key(bit), ("var", "Y"), {"Y": f"box:{cell_name}.{pin_name}"})
        for key, (expression, inputs) in list(self.graph.gates.items()):
            unknown += sum(source.startswith("x:") for source in inputs.values())
        self.unnamed_registers = unnamed
        self.unknown_bits = unknown

    def key(self, bit, unknown_of=None):
        if bit in ("0", "1"):
            self.graph.constants[f"const:{bit}"] = int(bit)
            return f"const:{bit}"
        if isinstance(bit, str):
            return f"x:{unknown_of}"
        return f"ref:{bit}"

    def signal(self, name):
        if name not in self.signals:
            raise LogicError(f"the reference has no signal {name}")
        return self.key(self.signals[name])

    def outputs(self):
        return {name: self.key(bit) if isinstance(bit, int) else self.key(bit, unknown_of=name)
                for name, (direction, bit) in self.ports.items() if direction == "output"}


def bit_blast(reference_json, out_json, keep, log):
    """Map the reference's word cells to simple gates with Yosys, keeping the named signals."""
    script = "\n".join([
        f"read_json {reference_json}",
        "hierarchy -auto-top",
        f"setattr -set keep 1 {' '.join('w:' + pattern for pattern in keep)}",
        "proc",
        "memory",
        "opt_clean",
        "techmap",
        "opt_clean",
        "stat",
        f"write_json {out_json}",
    ])
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode:
        raise LogicError(f"Yosys could not bit-blast {reference_json}, see {log}")


# Proofs and patterns
# A pair of signals from two graphs is written as one miter module, whose
# output differs when the pair does, and handed to Yosys's SAT solver. Each
# pair gets its own miter and process, so that its run time is its own. A
# time-out is an undecided proof, which never counts as a match.

def write_miter(path, pairs, graphs):
    """One module with every cut point as an input and one output per pair, which is 1 where the pair differs."""
    names = {}
    gates = []
    inputs = set()
    for left, right, inverted in pairs:
        for graph, root in ((graphs[0], left), (graphs[1], right)):
            order, cuts = graph.cone([root])
            inputs.update((graph is graphs[1], key) for key in cuts)
            gates.extend((graph, key) for key in order)

    def identifier(graph, key):
        token = (graph is graphs[1], key) if key in graph.gates else (None, key)
        if token not in names:
            names[token] = f"s{len(names)}"
        return names[token]

    ports, lines = [], []
    for side, key in sorted(inputs, key=lambda item: item[1]):
        graph = graphs[1] if side else graphs[0]
        name = identifier(graph, key)
        if key in graph.constants:
            lines.append(f"  wire {name} = 1'b{graph.constants[key]};")
        elif name not in ports:
            ports.append(name)
    written = set()
    for graph, key in gates:
        name = identifier(graph, key)
        if name in written:
            continue
        written.add(name)
        expression, sources = graph.gates[key]
        pins = {pin: identifier(graph, source) for pin, source in sources.items()}
        lines.append(f"  wire {name} = {verilog_code(expression, pins)};")
    outputs = []
    for index, (left, right, inverted) in enumerate(pairs):
        outputs.append(f"d{index}")
        lines.append(f"  assign d{index} = {identifier(graphs[0], left)} ^ {identifier(graphs[1], right)}"
                     f"{' ^ 1' if inverted else ''};")
    header = [f"module miter({', '.join(ports + outputs)});"]
    header += [f"  input {name};" for name in ports]
    header += [f"  output {name};" for name in outputs]
    pathlib.Path(path).write_text("\n".join(header + lines + ["endmodule", ""]))
    return {name: key for (side, key), name in names.items() if side is None and name in ports}


def run_jobs(jobs, threads):
    """Run Yosys scripts side by side; each job is (script, log), and the result is its seconds."""
    waiting = list(enumerate(jobs))
    running = {}
    seconds = [None] * len(jobs)
    while waiting or running:
        while waiting and len(running) < threads:
            index, (script, log) = waiting.pop(0)
            process = subprocess.Popen(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            running[index] = (process, time.time(), log)
        for index, (process, started, log) in list(running.items()):
            if process.poll() is not None:
                if process.returncode:
                    raise LogicError(f"Yosys failed, see {log}")
                seconds[index] = time.time() - started
                del running[index]
        time.sleep(0.05)
    return seconds


def sat_model(text, inputs):
    """The cut point values of a SAT model that Yosys showed with -show-inputs."""
    model = {}
    for name, value in re.findall(r"^\s*\\(s\d+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M):
        if name in inputs:
            model[inputs[name]] = int(value)
    return model


def prove_pairs(pairs, graphs, folder, threads=4, timeout=120):
    """Prove each pair equal: proved, refuted or undecided, with its seconds and a model if refuted."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    jobs, inputs = [], []
    for index, pair in enumerate(pairs):
        miter = folder / f"proof_{index}.v"
        inputs.append(write_miter(miter, [pair], graphs))
        script = folder / f"proof_{index}.ys"
        script.write_text(f"read_verilog {miter}\nhierarchy -top miter\nflatten\nopt_clean\n"
                          f"tee -q -o {folder}/proof_{index}.out sat -prove d0 0 -timeout {timeout} -show-inputs miter\n")
        jobs.append((script, folder / f"proof_{index}.log"))
    seconds = run_jobs(jobs, threads)
    results = []
    for index in range(len(pairs)):
        text = (folder / f"proof_{index}.out").read_text()
        if "SUCCESS!" in text and "no model found" in text:
            results.append(("proved", seconds[index], None))
        elif "TIMEOUT" in text or "Interrupted" in text:
            results.append(("undecided", seconds[index], None))
        elif "model found" in text:
            results.append(("refuted", seconds[index], sat_model(text, inputs[index])))
        else:
            raise LogicError(f"no verdict in {folder}/proof_{index}.out")
    return results


def find_patterns(pairs, graphs, folder, threads=4, count=8, seed=1, share=0.5, timeout=120):
    """Input patterns under which each pair differs, or None where the solver proves it never does.

    The first search of a pair is free, so that no model there means the pair
    is equal. The others fix a random part of the inputs, for patterns that
    differ in more than the solver's first choice.
    """
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    draw = random.Random(seed)
    jobs, inputs = [], []
    for index, pair in enumerate(pairs):
        miter = folder / f"search_{index}.v"
        inputs.append(write_miter(miter, [pair], graphs))
        names = sorted(inputs[-1])
        lines = [f"read_verilog {miter}", "hierarchy -top miter", "flatten", "opt_clean"]
        for round_ in range(count):
            fixed = "" if round_ == 0 else " ".join(
                f"-set {name} {draw.getrandbits(1)}" for name in names if draw.random() < share)
            lines.append(f"tee -q -o {folder}/search_{index}.{round_} sat -set d0 1 {fixed} "
                         f"-timeout {timeout} -show-inputs miter")
        script = folder / f"search_{index}.ys"
        script.write_text("\n".join(lines) + "\n")
        jobs.append((script, folder / f"search_{index}.log"))
    run_jobs(jobs, threads)
    results = []
    for index in range(len(pairs)):
        models, never = [], False
        for round_ in range(count):
            text = (folder / f"search_{index}.{round_}").read_text()
            if "no model found" in text:
                never = never or round_ == 0
            elif "model found" in text:
                models.append(sat_model(text, inputs[index]))
        results.append(None if never else models)
    return results


# Command line

def design_arguments(parser):
    parser.add_argument("--netlist", required=True, help="released flat netlist")
    parser.add_argument("--registers", required=True, help="register record of the released synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of the netlist")
    parser.add_argument("--reference", required=True, help="the released RTL's reference, as Yosys JSON")
    parser.add_argument("--work", required=True, help="folder for gate-level copies, miters and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the signatures")
    parser.add_argument("--timeout", type=int, default=120, help="seconds of each SAT proof")


def load_design(args, fill_prefix="u_fill."):
    """The libraries, register record, netlist graph and the gate-level reference."""
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    masters = read_liberty(args.liberty)
    registers = read_registers(args.registers)
    say(f"read {len(masters)} cells and {len(registers)} registers")
    netlist = Netlist(args.netlist, masters, registers)
    graph = netlist.graph()
    say(f"read {args.netlist}: {len(netlist.cells)} cells, {len(graph.gates)} driven nets")
    bits = work / (pathlib.Path(args.reference).stem + "_bits.json")
    bit_blast(args.reference, bits, [fill_prefix + "*"], work / (bits.stem + ".log"))
    reference = Reference(bits, set(registers.values()), masters)
    if reference.unnamed_registers:
        raise LogicError(f"{reference.unnamed_registers} registers of the reference are not in the record")
    say(f"read {args.reference}: {len(reference.graph.gates)} gates, "
        f"{reference.unknown_bits} unknown bits, {time.time() - started:.0f} s")
    return masters, registers, netlist, graph, reference


def buffer_polarity(masters, master):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    cell = masters[master]
    if cell["sequential"] or len(cell["functions"]) != 1:
        return None
    function = next(iter(cell["functions"].values()))
    if function[0] == "var":
        return 0
    if function[0] == "not" and function[1][0] == "var":
        return 1
    return None


def tree_root(netlist, net):
    """The net at the root of the buffer and inverter tree that holds a net, and the polarity between them."""
    polarity = 0
    while True:
        driver = netlist.drivers.get(net)
        if not driver or driver[0] not in netlist.cells:
            return net, polarity
        master, pins = netlist.cells[driver[0]]
        inverted = buffer_polarity(netlist.masters, master)
        if inverted is None:
            return net, polarity
        net = next(source for pin, source in pins.items() if pin != driver[1])
        polarity ^= inverted


def tree_loads(netlist, net):
    """The loads of a net and of every buffer and inverter below it, which are not buffers or inverters."""
    loads, stack = [], [net]
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads.get(current, []):
            if cell in netlist.cells and buffer_polarity(netlist.masters, netlist.cells[cell][0]) is not None:
                master, pins = netlist.cells[cell]
                stack.extend(source for output, source in pins.items()
                             if netlist.masters[master]["pins"].get(output) == "output")
            else:
                loads.append((cell, pin))
    return loads
