#!/usr/bin/env python3
# Functional ECO cones

import argparse
import pathlib
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SCAN_PINS = {"SE", "SI"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CONSTANT = "constant_"


class EcoError(Exception):
    pass


def plain(name):
    """Netlist or database name without escapes, as a dictionary key."""
    return name.strip().lstrip("\\").replace("\\", "")


def database_name(name):
    """Name as the layout database stores it, with escaped brackets."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def wildcard(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


# Inputs

def read_dump(path):
    masters = {}
    instances = {}
    ports = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) >= 4:
            pins = dict(field.rsplit(":", 1) for field in fields[4:])
            masters[fields[1]] = {"type": fields[2], "sequential": fields[3] == "1", "pins": pins}
        elif fields[0] == "inst" and len(fields) == 3:
            instances[plain(fields[1])] = fields[2]
        elif fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        else:
            raise EcoError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not masters or not instances or not ports:
        raise EcoError(f"{path} lacks masters, instances or ports")
    return masters, instances, ports


def read_netlist(path, masters):
    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.search(r"^\s*assign\b", text, re.M):
        raise EcoError(f"{path} has assign statements, which this script does not follow")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in masters:
            raise EcoError(f"{path}: {plain(name)} is a {master}, which the layout's libraries lack")
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{") and net.endswith("}"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            elif net:
                pins[pin] = net
        for pin, net in pins.items():
            constant = re.fullmatch(r"1'b([01])", net)
            if constant:
                pins[pin] = CONSTANT + constant.group(1)
            elif re.fullmatch(r"\\\S+|[\w$]+(\[\d+\])?", net):
                pins[pin] = plain(net)
            else:
                raise EcoError(f"{path}: {plain(name)}.{pin} is tied to {net!r}, not a net")
        cells[plain(name)] = (master, pins)
    if not cells:
        raise EcoError(f"{path} holds no cell")
    drivers = {CONSTANT + "0": ("constant", "0"), CONSTANT + "1": ("constant", "1")}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, (master, pins) in cells.items():
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise EcoError(f"{path}: {name} has pin {pin}, which {master} lacks")
            if direction == "output":
                if net in drivers:
                    raise EcoError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return ports, cells, drivers, loads


# Cones

class Eco:
    def __init__(self, args):
        self.masters, self.existing, self.layout_ports = read_dump(args.dump)
        self.ports, self.cells, self.drivers, self.loads = read_netlist(args.netlist, self.masters)
        self.prefix = args.prefix
        self.scan_enable = args.scan_enable
        self.sibling = plain(args.clock_sibling)
        self.patterns = args.changed
        self.cone = {}
        self.nets = {}
        self.lines = []

    def kind(self, name):
        master = self.masters[self.cells[name][0]]
        if master["type"] == "BLOCK":
            return "macro"
        if master["sequential"]:
            return "gate" if "GCLK" in master["pins"] else "flop"
        return "logic"

    def clock_root(self, net, depth=0):
        """Port at the root of a clock net, through gates and buffers."""
        driver = self.drivers.get(net)
        if driver is None or depth > 50:
            return None
        if driver[0] == "port":
            return driver[1]
        name, _ = driver
        pins = self.cells[name][1]
        through = "CLK" if self.kind(name) == "gate" else "A" if PASS_THROUGH.match(self.cells[name][0]) else None
        return self.clock_root(pins[through], depth + 1) if through in pins else None

    def select(self):
        registers = [name for name in self.cells if self.kind(name) in ("flop", "gate")]
        self.new = sorted(name for name in registers if name not in self.existing)
        self.changed = []
        for pattern in self.patterns:
            expression = wildcard(pattern)
            matched = sorted(name for name in registers if expression.match(name))
            if not matched:
                raise EcoError(f"the changed register pattern {pattern} matches no register of the new netlist")
            missing = [name for name in matched if name not in self.existing]
            if missing:
                raise EcoError(f"{pattern} matches {missing[0]}, which the layout lacks")
            self.changed += [name for name in matched if name not in self.changed]
        if not self.new:
            raise EcoError("the new netlist has no register that the layout lacks")

        # Bring the clock gates of new flops along
        for name in self.new:
            if self.kind(name) == "flop":
                clock = self.cells[name][1].get("CLK")
                driver = self.drivers.get(clock)
                if driver and driver[0] != "port" and self.kind(driver[0]) == "gate" and driver[0] not in self.new:
                    if driver[0] not in self.existing:
                        raise EcoError(f"the clock gate {driver[0]} of {name} is neither new nor in the layout")

    def net_key(self, net):
        return database_name(self.prefix + net)

    def leaf(self, net, reached_from):
        """Map a net of the new netlist onto the layout, copying its cone."""
        if net in self.nets:
            return self.net_key(net)
        driver = self.drivers.get(net)
        if driver is None:
            raise EcoError(f"net {net} (into {reached_from}) has no driver in the new netlist")
        key = self.net_key(net)
        if driver[0] == "constant":
            self.nets[net] = ("tie", driver[1])
            return key
        if driver[0] == "port":
            if driver[1] not in self.layout_ports:
                raise EcoError(f"port {driver[1]} is not in the layout")
            self.nets[net] = ("port", driver[1])
            return key
        name, pin = driver
        kind = self.kind(name)
        if kind in ("flop", "gate", "macro") and name not in self.new:
            if name not in self.existing:
                raise EcoError(f"{name} drives {net} but is not in the layout")
            self.nets[net] = ("pin", database_name(name), pin)
            return key
        self.nets[net] = ("new",)
        if kind == "logic":
            self.cone[name] = None
            for input_pin, input_net in sorted(self.cells[name][1].items()):
                if self.masters[self.cells[name][0]]["pins"][input_pin] != "output":
                    self.leaf(input_net, name)
        return key

    def sources(self):
        """Roots of the cones: every data pin of the changed registers."""
        for name in self.new + self.changed:
            master, pins = self.cells[name]
            directions = self.masters[master]["pins"]
            for pin, net in sorted(pins.items()):
                if directions[pin] == "output" or pin in SCAN_PINS:
                    continue
                driver = self.drivers.get(net)
                if driver == ("port", self.scan_enable):
                    continue
                if pin == "CLK" and (name not in self.new or (driver and driver[0] == "port")):
                    continue
                self.leaf(net, name)
            for pin, net in sorted(pins.items()):
                if directions[pin] == "output" and name in self.new:
                    self.nets.setdefault(net, ("new",))

    def check_reach(self):
        """Every load of a new register must lie in the copied cones."""
        roots = set(self.new) | set(self.changed)
        for name in self.new:
            master, pins = self.cells[name]
            pending = [net for pin, net in pins.items() if self.masters[master]["pins"][pin] == "output"]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in self.loads.get(net, []):
                    if load == "port":
                        raise EcoError(f"new register {name} reaches output port {pin}, outside the copied cones")
                    kind = self.kind(load)
                    if kind == "logic":
                        if load not in self.cone:
                            raise EcoError(f"new register {name} drives {load}, outside the copied cones")
                        pending += [n for p, n in self.cells[load][1].items()
                                    if self.masters[self.cells[load][0]]["pins"][p] == "output"]
                    elif load not in roots and not (kind == "gate" and pin == "CLK"):
                        raise EcoError(f"new register {name} reaches {load}.{pin}, which is not listed as changed")

    def first_stage(self, name):
        """A flop that samples a reset port or another clock's flop through buffers."""
        net = self.cells[name][1].get("D")
        own = self.clock_root(self.cells[name][1].get("CLK"))
        for _ in range(50):
            driver = self.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return driver[1].endswith("_rst_n")
            source = driver[0]
            if self.kind(source) == "flop":
                return self.clock_root(self.cells[source][1].get("CLK")) != own
            if not PASS_THROUGH.match(self.cells[source][0]):
                return False
            net = self.cells[source][1].get("A")
        return False

    def write(self, out):
        lines = []
        for name in self.new + self.changed:
            state = "new" if name in self.new else "changed"
            flag = int(state == "new" and self.kind(name) == "flop" and self.first_stage(name))
            clock = self.clock_root(self.cells[name][1].get("CLK")) or "none"
            lines.append(("register", database_name(name), self.cells[name][0], self.kind(name), state, flag, clock))
        for name in sorted(self.cone):
            lines.append(("cell", database_name(self.prefix + name), self.cells[name][0]))
        for net, source in sorted(self.nets.items()):
            lines.append(("net", self.net_key(net)) + source)

        # Join the pins of new cells, and the data pins of changed registers
        for name in sorted(self.cone):
            for pin, net in sorted(self.cells[name][1].items()):
                lines.append(("connect", database_name(self.prefix + name), pin, self.net_key(net)))
        siblings = {}
        for name in self.new + self.changed:
            master, pins = self.cells[name]
            for pin, net in sorted(pins.items()):
                driver = self.drivers.get(net)
                if pin in SCAN_PINS or driver == ("port", self.scan_enable):
                    continue
                if pin == "CLK" and driver and driver[0] == "port":
                    if name not in self.new:
                        continue
                    if self.kind(name) == "gate":
                        if self.sibling not in [load for load, _ in self.loads[net]]:
                            raise EcoError(f"the clock sibling {self.sibling} is not on {net} with {name}")
                        candidates = [self.sibling]
                    else:
                        if net not in siblings:
                            siblings[net] = sorted(load for load, load_pin in self.loads[net]
                                                   if load != "port" and load_pin == "CLK"
                                                   and load in self.existing and self.kind(load) == "flop")
                        candidates = siblings[net]
                    if not candidates:
                        raise EcoError(f"{name} is clocked from port {driver[1]}, and no flop of the layout is")
                    lines.append(("clock", database_name(name), pin) + tuple(database_name(c) for c in candidates))
                    continue
                if name in self.new or (net in self.nets and self.masters[master]["pins"][pin] != "output"
                                        and pin != "CLK"):
                    lines.append(("connect", database_name(name), pin, self.net_key(net)))
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text("".join("\t".join(str(field) for field in line) + "\n" for line in lines))

    def summary(self):
        kinds = Counter(self.kind(name) for name in self.new)
        leaves = Counter(source[0] for source in self.nets.values())
        masters = Counter(self.cells[name][0] for name in self.cone)
        print(f"eco: {kinds['flop']} new flops, {kinds['gate']} new clock gates, {len(self.changed)} changed registers")
        print(f"eco: {len(self.cone)} cone cells, {leaves['new']} new nets, {leaves['pin']} nets from layout pins, "
              f"{leaves['port']} from ports")
        for master, count in sorted(masters.items()):
            print(f"eco:   {count:5d} {master}")


def main():
    parser = argparse.ArgumentParser(description="copy the cones of changed registers from a new netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--dump", required=True, help="masters, instances and ports of the layout")
    parser.add_argument("--changed", nargs="*", default=[], help="patterns of existing registers whose cones changed")
    parser.add_argument("--prefix", required=True, help="start of the names of copied cells and nets, such as eco1_")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock-sibling", required=True, help="clock gate whose clock net a new gate joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        eco = Eco(args)
        print(f"eco: {len(eco.cells)} cells in {args.netlist}, {len(eco.existing)} in the layout")
        eco.select()
        eco.sources()
        eco.check_reach()
        eco.write(args.out)
        eco.summary()
    except (EcoError, OSError) as error:
        print(f"eco: FAIL {error}")
        return 1
    print(f"eco: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
