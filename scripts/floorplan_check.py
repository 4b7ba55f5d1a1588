#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.02
CHAIN_LIMIT = 1000
CORE_CHAINS = 8
REGISTER_CHAINS = 1
MACRO_COUNTS = {"fakeram_32x46": 4, "fakeram7_128x64": 20}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PIN_SIDES = [
    ("pred_", "north"),
    ("dec_", "east"),
    ("ret_", "west"),
    ("exe_", "west"),
    ("reg_", "south"),
    ("scan_", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
]
NOT_CELL_AREA = ("FILLER", "DECAP")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def plain(name):
    return name.replace("\\", "")


# Reading the inputs

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_0-9]+): ?(.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = os.path.expandvars(match.group(2).strip())
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(3)
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    design["die"] = tuple(int(value) for value in die.groups())
    sections = def_sections(text)
    components = {}
    for statement in sections.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        status = place.group(1) if place else "UNPLACED"
        x, y = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
        orientation = place.group(4) if place else ""
        components[match.group(1)] = {"master": match.group(2), "status": status,
                                      "x": x, "y": y, "orient": orientation}
    design["components"] = components
    pins = {}
    for statement in sections.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", statement)
        use = re.search(r"USE\s+(\S+)", statement)
        layers = re.findall(r"LAYER\s+(\S+)", statement)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[match.group(1)] = {"net": match.group(2),
                                "direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL",
                                "layers": layers,
                                "at": (int(place.group(2)), int(place.group(3))) if place else None}
    design["pins"] = pins
    nets = {}
    routed_layers = defaultdict(set)
    for statement in sections.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        body = statement[match.end():]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        nets[name] = [(inst, pin) for inst, pin in connections if not re.match(r"^-?\d+$", inst)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["signal_layers"] = routed_layers
    supply_layers = defaultdict(set)
    for statement in sections.get("SPECIALNETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            supply_layers[match.group(1)].add(layer)
    design["supply_layers"] = supply_layers
    return design


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                chains[int(words[1])] = {"in": words[2], "out": words[3], "clock": words[4],
                                         "length": int(words[5]), "flops": []}
            elif words[:1] == ["flop"]:
                chains[int(words[1])]["flops"].append(plain(words[3]))
    return chains


# Connectivity

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(plain(inst), pin)] = net
                master = design["components"].get(inst, {}).get("master", "")
                if pin in masters.get(master, {}).get("outputs", set()):
                    self.driver[net] = (plain(inst), pin)
                else:
                    self.loads[net].append((plain(inst), pin))
        self.master_of = {plain(name): part["master"] for name, part in design["components"].items()}

    def source(self, inst, pin, through_gates):
        net = self.pin_net.get((inst, pin))
        for _ in range(100):
            if net is None or net not in self.driver:
                return ""
            driver_inst, driver_pin = self.driver[net]
            if driver_inst == "PIN":
                return driver_pin
            master = self.master_of.get(driver_inst, "")
            if master.startswith("SDFH"):
                return "flop:" + driver_inst
            if PASS_THROUGH.match(master):
                net = self.pin_net.get((driver_inst, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.pin_net.get((driver_inst, "CLK"))
            else:
                return ""
        return ""

    def scan_loads(self, net):
        """Scan inputs reached from a net through buffers and inverter pairs."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                master = self.master_of.get(inst, "")
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin, inverted))
                elif PASS_THROUGH.match(master) and pin == "A":
                    flip = master.startswith(("INV", "CKINV"))
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append((output, inverted != flip))
        return found


# Checks

class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if condition:
            print(f"floorplan_check: pass  {message}")
        else:
            print(f"floorplan_check: FAIL  {message}")
            self.failures.append(message)


def check_outline(check, design, settings, masters):
    units = design["units"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = [float(value) for value in settings["DIE_AREA"].split()]
    def_die = [value / units for value in design["die"]]
    check.expect(all(abs(a - b) < 0.001 for a, b in zip(die, def_die)),
                 f"die {def_die} matches DIE_AREA {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.expect(width > height and abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 east to west "
                 f"(target {ASPECT_TARGET} +/- {ASPECT_TOLERANCE})")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, part in design["components"].items():
        master = masters.get(part["master"])
        if master is None:
            check.expect(False, f"master {part['master']} of {plain(name)} is in the libraries")
            continue
        if part["status"] == "UNPLACED":
            unplaced.append(plain(name))
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not part["master"].startswith(NOT_CELL_AREA):
            cell_area += area
    check.expect(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    target = float(settings["UTILIZATION_TARGET"])
    utilization = (cell_area + macro_area) / (width * height)
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% (cells and taps {cell_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2, core {width * height:.0f} um2; "
                 f"target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f})")
    return core


def check_macros(check, design, settings, masters, core):
    units = design["units"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    counts = defaultdict(int)
    boxes = []
    for name, part in design["components"].items():
        master = masters.get(part["master"], {})
        if not master.get("class", "").startswith("BLOCK"):
            continue
        counts[part["master"]] += 1
        width, height = master["size"]
        x, y = part["x"] / units, part["y"] / units
        label = plain(name)
        orientation = MACRO_ORIENTATIONS.get(part["orient"], part["orient"])
        check.expect(part["orient"] in MACRO_ORIENTATIONS, f"macro {label} is {orientation}, R0 or MY")
        check.expect(part["status"] == "FIXED", f"macro {label} is fixed ({part['status']})")
        inside = core[0] <= x and core[1] <= y and x + width <= core[2] and y + height <= core[3]
        check.expect(inside, f"macro {label} lies inside the core")
        on_site = abs(((x - core[0]) / 0.054) - round((x - core[0]) / 0.054)) < 1e-6
        on_row = abs(((y - core[1]) / 0.27) - round((y - core[1]) / 0.27)) < 1e-6
        check.expect(on_site and on_row, f"macro {label} stands on the site and row grid")
        boxes.append((label, x, y, x + width, y + height))
    for master, count in MACRO_COUNTS.items():
        check.expect(counts[master] == count, f"{counts[master]} {master} macros (expected {count})")
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            overlap = first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]
            if overlap:
                check.expect(False, f"macros {first[0]} and {second[0]} do not overlap")

    # Keep-outs
    intruders = []
    for name, part in design["components"].items():
        master = masters.get(part["master"], {})
        if master.get("class", "").startswith("BLOCK") or part["status"] == "UNPLACED":
            continue
        width, height = master.get("size", (0.0, 0.0))
        x, y = part["x"] / units, part["y"] / units
        for label, left, bottom, right, top in boxes:
            if (x < right + halo_x - 1e-6 and left - halo_x + 1e-6 < x + width and
                    y < top + halo_y - 1e-6 and bottom - halo_y + 1e-6 < y + height):
                intruders.append(f"{plain(name)} in the keep-out of {label}")
    check.expect(not intruders, f"no cell within {halo_x} x {halo_y} um of a macro ({len(intruders)} do"
                 + (f", such as {intruders[0]})" if intruders else ")"))


def check_pins(check, design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                     "south": abs(y - die[1]), "north": abs(die[3] - y)}
        side = min(distances, key=distances.get)
        expected = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if expected is None:
            wrong.append(f"{name} has no side by prefix")
        elif side != expected:
            wrong.append(f"{name} is on the {side} edge, not {expected}")
        elif not set(pin["layers"]) <= PIN_LAYERS[side]:
            wrong.append(f"{name} is on {' '.join(pin['layers'])}, not {' or '.join(sorted(PIN_LAYERS[side]))}")
        counted[side] += 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counted.items()))
    check.expect(not wrong, f"pins by prefix and layer ({summary})"
                 + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_layers(check, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                 and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal routing layers {low} to {high} within M1 to M7")
    above = [layer for layer in design["signal_layers"] if layer not in SIGNAL_LAYERS]
    check.expect(not above, "no signal wire above M7" + (f" (found {' '.join(above)})" if above else ""))
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net, set())
        check.expect(set(SUPPLY_LAYERS) <= layers, f"{net} has straps on M8 and M9 ({' '.join(sorted(layers))})")
        pin_layers = {layer for pin in design["pins"].values() if pin["net"] == net for layer in pin["layers"]}
        check.expect(pin_layers == {"M9"}, f"{net} block pins on M9 ({' '.join(sorted(pin_layers)) or 'none'})")


def check_scan(check, design, masters, chains):
    netlist = Netlist(design, masters)
    flops = [name for name, master in netlist.master_of.items() if master.startswith("SDFH")]
    clock_of = {flop: netlist.source(flop, "CLK", True) for flop in flops}
    first_stages = set()
    for flop in flops:
        source = netlist.source(flop, "D", False)
        if source.endswith("_rst_n"):
            first_stages.add(flop)
        elif source.startswith("flop:") and clock_of.get(source[5:]) != clock_of[flop]:
            first_stages.add(flop)
    print(f"floorplan_check: {len(flops)} scan flops, {len(first_stages)} synchronizer first stages")

    # Trace every chain from its scan_in port
    traced = {}
    for index in sorted(set(chains) | set(range(CORE_CHAINS + REGISTER_CHAINS))):
        port = f"scan_in[{index}]"
        order = []
        inverted_at_end = None
        net = design["pins"].get(port, {}).get("net")
        for _ in range(len(flops) + 2):
            if net is None:
                break
            loads = netlist.scan_loads(net)
            scan_inputs = [load for load in loads if load[0] != "PIN"]
            ports = [load for load in loads if load[0] == "PIN"]
            if len(scan_inputs) > 1:
                check.expect(False, f"chain {index} forks at {order[-1] if order else port}")
                break
            if scan_inputs:
                flop = scan_inputs[0][0]
                if flop in order:
                    check.expect(False, f"chain {index} loops at {flop}")
                    break
                order.append(flop)
                net = netlist.pin_net.get((flop, "QN"))
                continue
            ends = [load for load in ports if load[1] == f"scan_out[{index}]"]
            if ends:
                inverted_at_end = ends[0][2]
            break
        traced[index] = order
        ends_at_port = inverted_at_end is not None
        check.expect(ends_at_port and order, f"chain {index} runs from {port} to scan_out[{index}] "
                     f"through {len(order)} flops")

    # Hold the chains to the limits
    check.expect(len([c for c in traced.values() if c]) == CORE_CHAINS + REGISTER_CHAINS,
                 f"{CORE_CHAINS + REGISTER_CHAINS} chains")
    for index, order in sorted(traced.items()):
        if not order:
            continue
        clocks = {clock_of.get(flop, "") for flop in order}
        expected_clock = "reg_clk" if index == CORE_CHAINS else "core_clk"
        check.expect(clocks == {expected_clock}, f"chain {index} holds {expected_clock} flops only "
                     f"({' '.join(sorted(clocks))})")
        check.expect(len(order) <= CHAIN_LIMIT, f"chain {index} length {len(order)} <= {CHAIN_LIMIT}")
        check.expect(order[-1] not in first_stages,
                     f"chain {index} ends on {order[-1]}, not a synchronizer first stage")
        reported = chains.get(index)
        check.expect(reported is not None and reported["flops"] == order,
                     f"chain {index} matches the chain report"
                     + ("" if reported else " (missing from the report)"))
    on_chains = {flop for order in traced.values() for flop in order}
    missing = [flop for flop in flops if flop not in on_chains]
    check.expect(not missing, f"every scan flop is on a chain ({len(missing)} are not"
                 + (f", such as {missing[0]})" if missing else ")"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, NAME: value a line")
    parser.add_argument("--chains", required=True, help="scan chain report")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
        print(f"floorplan_check: reading {len(lefs)} LEF files")
        masters = read_lefs(lefs)
        print(f"floorplan_check: reading {arguments.def_path}")
        design = read_def(arguments.def_path)
        chains = read_chains(arguments.chains)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"floorplan_check: FAIL  cannot read the inputs: {error!r}")
        return 1
    print(f"floorplan_check: {len(design['components'])} instances, {len(design['pins'])} pins, "
          f"{len(chains)} chains reported")

    check = Check()
    core = check_outline(check, design, settings, masters)
    check_macros(check, design, settings, masters, core)
    check_pins(check, design)
    check_layers(check, design, settings)
    check_scan(check, design, masters, chains)

    if check.failures:
        print(f"floorplan_check: FAIL, {len(check.failures)} checks failed")
        return 1
    print("floorplan_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
