#!/usr/bin/env python3
# Floorplan picture

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("u_fill", "fill unit", 0xE8871E),
    ("u_lookup", "lookup", 0x1F6FD0),
    ("u_path", "path match", 0x8E44C8),
    ("u_ctrl", "control", 0x2E9E4A),
    ("u_xbar", "crossbar, packet registers", 0xD03A3A),
    ("u_storage", "SRAM wrappers", 0x8C6239),
    ("u_regport", "register port", 0xE040B0),
]
TOP_LEVEL = ("top", "top level: port buffers, scan, reset sync", 0x202020)
CLOCK_TREE = ("clock", "clock tree", 0x00A0A0)
NO_UNIT = ("none", "no unit in the name (flat logic, repair)", 0xCFCFCF)
SPARE = ("spare", "spare cells, framed by group", 0xFFD800)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOP_NAMES = re.compile(r"^(input\d+|output\d+|scan_.*|u_\w*reset_sync\b.*)$")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clkinv|clk_)")
SPARE_NAMES = re.compile(r"^spare_(\d+)_")

PIN_GROUPS = [
    ("ret_", "ret_*", 0xE8871E),
    ("exe_", "exe_*", 0xA05A00),
    ("pred_", "pred_*", 0x1F6FD0),
    ("dec_", "dec_*", 0xD03A3A),
    ("reg_", "reg_*", 0xE040B0),
    ("core_", "core_clk, core_rst_n", 0x00A0A0),
    ("scan_", "scan_*", 0x606060),
]

MACRO_LINE = 0x303030
OUTLINE_DIE = 0x000000
OUTLINE_CORE = 0x7F7F7F
TEXT_SIZE = 2.6
LEGEND_SIZE = 2.4
PIN_MARK = 2.0


class PictureError(Exception):
    pass


# Read LEF sizes and classes
def read_lef(path, masters):
    name = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "block": False}
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and len(words) > 1:
                masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def settings_lefs(path):
    lefs = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^(SC_LEF|ADDITIONAL_LEFS): ?(.*)$", line.rstrip("\n"))
            if match:
                lefs += match.group(2).split()
    return lefs


# Split a DEF section into statements
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "die": None, "dbu": None}
    section = None
    body = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    design[section.lower()] = list(statements(body))
                    section = None
                    body = []
                else:
                    body.append(line.strip())
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
    if design["dbu"] is None or design["die"] is None:
        raise PictureError(f"{path} has no UNITS or DIEAREA line")
    if not design["rows"]:
        raise PictureError(f"{path} has no ROW lines")
    if "components" not in design or "pins" not in design:
        raise PictureError(f"{path} lacks a COMPONENTS or PINS section")
    return design


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_NAME = re.compile(r"^-\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def unescape(name):
    return name.replace("\\", "")


# Take the core from the rows
# A row has no height of its own, so the top row gets the row pitch.
def core_box(rows, dbu):
    left = bottom = float("inf")
    right = top = float("-inf")
    heights = sorted({int(words[4]) for words in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    for words in rows:
        x, y = int(words[3]), int(words[4])
        count = int(words[7])
        step = int(words[11]) if len(words) > 11 else 0
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + count * step)
        top = max(top, y + pitch)
    return left / dbu, bottom / dbu, right / dbu, top / dbu


def placed_box(x, y, size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return kdb.DBox(x, y, x + width, y + height)


def category(name):
    if SPARE_NAMES.match(name):
        return SPARE[0]
    for prefix, _, _ in UNITS:
        if name == prefix or name.startswith(prefix + "."):
            return prefix
    if CLOCK_NAMES.match(name):
        return CLOCK_TREE[0]
    if TOP_NAMES.match(name):
        return TOP_LEVEL[0]
    return NO_UNIT[0]


def pin_group(name):
    for prefix, _, _ in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix
    return None


# Orient a pin shape about its placement point
def pin_shape(box, x, y, orientation):
    transform = {
        "N": kdb.DTrans.R0, "S": kdb.DTrans.R180, "E": kdb.DTrans.R270, "W": kdb.DTrans.R90,
        "FN": kdb.DTrans.M90, "FS": kdb.DTrans.M0, "FE": kdb.DTrans.M45, "FW": kdb.DTrans.M135,
    }.get(orientation, kdb.DTrans.R0)
    return kdb.DTrans(transform, kdb.DVector(x, y)) * box


def text_width(text, size):
    return len(text) * size * 0.9


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = {}
        self.order = []

    def layer(self, key, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.order) + 1, 0)
        self.styles[key] = (index, fill, fill if frame is None else frame, width, hollow)
        self.order.append(key)

    def box(self, key, box):
        self.top.shapes(self.styles[key][0]).insert(box)

    def frame(self, key, box, width):
        points = [kdb.DPoint(box.left, box.bottom), kdb.DPoint(box.right, box.bottom),
                  kdb.DPoint(box.right, box.top), kdb.DPoint(box.left, box.top),
                  kdb.DPoint(box.left, box.bottom)]
        self.top.shapes(self.styles[key][0]).insert(kdb.DPath(points, width))

    def line(self, key, points, width):
        self.top.shapes(self.styles[key][0]).insert(kdb.DPath(points, width))

    def text(self, key, string, x, y, size=TEXT_SIZE, halign="left", valign="bottom"):
        text = kdb.DText(string, x, y)
        text.size = size
        text.font = 2
        text.halign = {"left": kdb.DText.HAlignLeft, "center": kdb.DText.HAlignCenter,
                       "right": kdb.DText.HAlignRight}[halign]
        text.valign = {"bottom": kdb.DText.VAlignBottom, "center": kdb.DText.VAlignCenter,
                       "top": kdb.DText.VAlignTop}[valign]
        self.top.shapes(self.styles[key][0]).insert(text)

    def save(self, path, box, width):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.set_config("default-text-size", str(TEXT_SIZE))
        view.show_layout(self.layout, False)
        view.max_hier()
        properties = view.begin_layers()
        while not properties.at_end():
            node = properties.current().dup()
            key = self.order[node.source_layer - 1]
            _, fill, frame, line_width, hollow = self.styles[key]
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            node.name = key
            view.set_layer_properties(properties, node)
            properties.next()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        return height


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF: outlines, "
                                     "macros, cells coloured by unit and pins by edge.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", help="flow settings naming SC_LEF and ADDITIONAL_LEFS")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--caption", default="", help="first line of the title, such as the run name")
    args = parser.parse_args()

    try:
        lefs = list(args.lef)
        if args.settings:
            lefs += settings_lefs(args.settings)
        if not lefs:
            raise PictureError("no LEF given, by --lef or --settings")
        masters = {}
        for path in lefs:
            if not os.path.isfile(path):
                raise PictureError(f"no file {path}")
            read_lef(path, masters)
        print(f"floorplan_picture: {len(masters)} masters from {len(lefs)} LEF files", flush=True)
        design = read_def(args.def_file)
    except (PictureError, OSError) as error:
        print(f"floorplan_picture: ERROR {error}")
        return 2

    dbu = design["dbu"]
    die = kdb.DBox(*(value / dbu for value in design["die"]))
    core = kdb.DBox(*core_box(design["rows"], dbu))
    print(f"floorplan_picture: die {die.width():.3f} x {die.height():.3f} um, "
          f"core {core.width():.3f} x {core.height():.3f} um", flush=True)

    picture = Picture()
    picture.layer(NO_UNIT[0], NO_UNIT[2])
    for prefix, _, colour in UNITS:
        picture.layer(prefix, colour)
    picture.layer(TOP_LEVEL[0], TOP_LEVEL[2])
    picture.layer(CLOCK_TREE[0], CLOCK_TREE[2])
    picture.layer(SPARE[0], SPARE[2], 0x000000)
    picture.layer("spare group", SPARE[2], width=2)
    picture.layer("macro", 0xF2F2F2, MACRO_LINE, width=2)
    picture.layer("core", 0xFFFFFF, OUTLINE_CORE, hollow=True)
    picture.layer("die", 0xFFFFFF, OUTLINE_DIE, hollow=True)
    for prefix, _, colour in PIN_GROUPS:
        picture.layer("pin " + prefix, colour)
    picture.layer("leader", 0x909090)
    picture.layer("text", 0x000000)

    # Sort the instances
    counts = {}
    groups = {}
    macros = []
    missing = set()
    for statement in design["components"]:
        match = COMPONENT.match(statement)
        if not match:
            if re.search(r"\+\s*UNPLACED", statement):
                counts["unplaced"] = counts.get("unplaced", 0) + 1
                continue
            print(f"floorplan_picture: ERROR unparsed component: {statement[:100]}")
            return 2
        name, master, _, x, y, orientation = match.groups()
        name = unescape(name)
        if master not in masters or masters[master]["size"] is None:
            missing.add(master)
            continue
        box = placed_box(int(x) / dbu, int(y) / dbu, masters[master]["size"], orientation)
        if masters[master]["block"]:
            macros.append((name, master, box))
            continue
        if PHYSICAL.match(master):
            counts["physical"] = counts.get("physical", 0) + 1
            continue
        kind = category(name)
        counts[kind] = counts.get(kind, 0) + 1
        picture.box(kind, box)
        spare = SPARE_NAMES.match(name)
        if spare:
            groups[spare.group(1)] = groups[spare.group(1)] + box if spare.group(1) in groups else box

    # Frame each spare group
    for box in groups.values():
        picture.frame("spare group", box.enlarged(1.2, 1.2), 0.6)
    if missing:
        print(f"floorplan_picture: ERROR no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return 2
    prefixes = {}
    for statement in design["components"]:
        match = COMPONENT.match(statement)
        if match and "." in match.group(1):
            head = unescape(match.group(1)).split(".")[0]
            prefixes[head] = prefixes.get(head, 0) + 1
    print("floorplan_picture: hierarchical prefixes in the DEF: " +
          ", ".join(f"{head} {count}" for head, count in sorted(prefixes.items())), flush=True)
    for kind, count in sorted(counts.items()):
        print(f"floorplan_picture: {count:6d} {kind}", flush=True)

    # Draw the macros
    roles = {"g_slot": "slot", "g_meta": "meta", "g_tag": "tag"}
    macro_counts = {}
    for name, master, box in sorted(macros):
        picture.box("macro", box)
        picture.frame("macro", box, 0.25)
        macro_counts[master] = macro_counts.get(master, 0) + 1
        match = re.search(r"(g_slot|g_meta|g_tag)\[(\d+)\]", name)
        role = f"{roles[match.group(1)]} {match.group(2)}" if match else name.split(".")[-1]
        size = min(TEXT_SIZE, box.width() * 0.9 / (len(role) * 0.84))
        short = re.sub(r"^fakeram7?_", "", master)
        picture.text("text", role, box.center().x, box.center().y + 0.3, size, "center", "bottom")
        picture.text("text", short, box.center().x, box.center().y - 0.3,
                     min(size, box.width() * 0.9 / (len(short) * 0.84)), "center", "top")
    print(f"floorplan_picture: {len(macros)} macros: " +
          ", ".join(f"{count} {master}" for master, count in sorted(macro_counts.items())), flush=True)

    # Draw the outlines
    picture.frame("die", die, 0.35)
    picture.frame("core", core, 0.2)

    # Find each pin's edge
    edges = {"west": [], "east": [], "south": [], "north": []}
    power_pins = []
    for statement in design["pins"]:
        match = PIN_NAME.match(statement)
        if not match:
            continue
        name = unescape(match.group(1))
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            power_pins.append(name)
            continue
        layer = PIN_LAYER.search(statement)
        place = PIN_PLACE.search(statement)
        if not layer or not place:
            print(f"floorplan_picture: ERROR pin {name} has no layer or placement")
            return 2
        group = pin_group(name)
        if group is None:
            print(f"floorplan_picture: ERROR pin {name} belongs to no group")
            return 2
        shape = pin_shape(kdb.DBox(*(int(value) / dbu for value in layer.groups()[1:])),
                          int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        centre = shape.center()
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        edge = min(distances, key=distances.get)
        position = centre.y if edge in ("west", "east") else centre.x
        edges[edge].append((position, name, group, layer.group(1)))
    print("floorplan_picture: pins " + ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items()) +
          f", {len(power_pins)} supply", flush=True)

    # Mark the pins and label each run of one group
    group_names = {prefix: label for prefix, label, _ in PIN_GROUPS}
    label_levels = {}
    label_widths = {"west": 0.0, "east": 0.0}
    for edge, pins in edges.items():
        pins.sort()
        runs = []
        for position, name, group, layer in pins:
            if runs and runs[-1]["group"] == group:
                runs[-1]["pins"].append((position, name, layer))
            else:
                runs.append({"group": group, "pins": [(position, name, layer)]})
        for position, name, group, layer in pins:
            half = 0.15
            if edge == "west":
                mark = kdb.DBox(die.left - PIN_MARK, position - half, die.left, position + half)
            elif edge == "east":
                mark = kdb.DBox(die.right, position - half, die.right + PIN_MARK, position + half)
            elif edge == "south":
                mark = kdb.DBox(position - half, die.bottom - PIN_MARK, position + half, die.bottom)
            else:
                mark = kdb.DBox(position - half, die.top, position + half, die.top + PIN_MARK)
            picture.box("pin " + group, mark)
        levels = []
        for run in runs:
            low, high = run["pins"][0][0], run["pins"][-1][0]
            layers = "/".join(sorted({layer for _, _, layer in run["pins"]}))
            names = [name for _, name, _ in run["pins"]]
            if len(names) <= 3:
                label = " ".join(names)
            else:
                label = f"{group_names[run['group']]} ({len(names):,})"
            label += f" {layers}"
            middle = (low + high) / 2
            if edge in ("west", "east"):
                extent = (middle - TEXT_SIZE * 0.7, middle + TEXT_SIZE * 0.7)
                label_widths[edge] = max(label_widths[edge], text_width(label, TEXT_SIZE))
            else:
                width = text_width(label, TEXT_SIZE)
                extent = (middle - width / 2 - 1.0, middle + width / 2 + 1.0)
            level = 0
            while level < len(levels) and any(extent[0] < right and left < extent[1]
                                               for left, right in levels[level]):
                level += 1
            if level == len(levels):
                levels.append([])
            levels[level].append(extent)
            offset = PIN_MARK + 1.0 + level * TEXT_SIZE * 1.5
            if edge == "west":
                picture.line("leader", [kdb.DPoint(die.left - PIN_MARK, low),
                                        kdb.DPoint(die.left - PIN_MARK, high)], 0.3)
                picture.text("text", label, die.left - PIN_MARK - 1.0, middle, halign="right", valign="center")
            elif edge == "east":
                picture.line("leader", [kdb.DPoint(die.right + PIN_MARK, low),
                                        kdb.DPoint(die.right + PIN_MARK, high)], 0.3)
                picture.text("text", label, die.right + PIN_MARK + 1.0, middle, halign="left", valign="center")
            elif edge == "south":
                y = die.bottom - offset
                picture.line("leader", [kdb.DPoint(middle, die.bottom - PIN_MARK), kdb.DPoint(middle, y)], 0.15)
                picture.text("text", label, middle, y - 0.3, halign="center", valign="top")
            else:
                y = die.top + offset
                picture.line("leader", [kdb.DPoint(middle, die.top + PIN_MARK), kdb.DPoint(middle, y)], 0.15)
                picture.text("text", label, middle, y + 0.3, halign="center", valign="bottom")
        label_levels[edge] = len(levels)

    # Frame the picture around the die and its labels
    left = die.left - PIN_MARK - 3.0 - label_widths["west"]
    right = die.right + PIN_MARK + 3.0 + label_widths["east"]
    top_room = PIN_MARK + 2.0 + label_levels["north"] * TEXT_SIZE * 1.5 + TEXT_SIZE * 3.0
    bottom_room = PIN_MARK + 2.0 + label_levels["south"] * TEXT_SIZE * 1.5
    legend_top = die.bottom - bottom_room - 2.0
    title = "lowick_lb floorplan"
    if args.caption:
        title += ", " + args.caption
    picture.text("text", title, left, die.top + top_room - 1.0, TEXT_SIZE * 1.4, "left", "top")

    # Write the legend
    cell_rows = [("Standard cells, by instance name", None, None)]
    for prefix, label, _ in UNITS:
        cell_rows.append((f"{prefix}, {label} ({counts.get(prefix, 0):,})", prefix, "cell"))
    for key, label, _ in (TOP_LEVEL, CLOCK_TREE, NO_UNIT):
        if counts.get(key, 0):
            cell_rows.append((f"{label} ({counts[key]:,})", key, "cell"))
    if groups:
        cell_rows.append((f"{SPARE[1]} ({counts[SPARE[0]]:,} in {len(groups)} groups)", SPARE[0], "cell"))
    cell_rows.append((f"taps and fill, not drawn ({counts.get('physical', 0):,})", None, None))
    if counts.get("unplaced"):
        cell_rows.append((f"unplaced, not drawn ({counts['unplaced']:,})", None, None))
    pin_rows = [("Pins, marked outside the die edge", None, None)]
    for prefix, label, _ in PIN_GROUPS:
        total = sum(1 for pins in edges.values() for pin in pins if pin[2] == prefix)
        sides = [edge for edge, pins in edges.items() if any(pin[2] == prefix for pin in pins)]
        pin_rows.append((f"{label} ({total:,}, {' and '.join(sides)})", "pin " + prefix, "pin"))
    if power_pins:
        pin_rows.append((f"{' and '.join(power_pins)} not drawn", None, None))
    other_rows = [("Macros and outlines", None, None)]
    for master, count in sorted(macro_counts.items()):
        short = re.sub(r"^fakeram7?_", "", master)
        other_rows.append((f"{short}: {master} ({count})", "macro", "macro"))
    other_rows.append(("slot, meta: slot and metadata bank", None, None))
    other_rows.append(("tag: tag array", None, None))
    other_rows.append((f"die {die.width():.3f} x {die.height():.3f} um", "die", "outline"))
    other_rows.append((f"core {core.width():.3f} x {core.height():.3f} um", "core", "outline"))
    other_rows.append(("Drawn by flow/floorplan_picture.py", None, None))
    other_rows.append((f"from {os.path.basename(args.def_file)}", None, None))

    step = LEGEND_SIZE * 1.45
    x = left
    lowest = legend_top
    for entries in (cell_rows, pin_rows, other_rows):
        y = legend_top
        widest = 0.0
        for label, key, kind in entries:
            if key is None:
                picture.text("text", label, x, y, LEGEND_SIZE, "left", "top")
                widest = max(widest, text_width(label, LEGEND_SIZE))
            else:
                swatch = kdb.DBox(x, y - LEGEND_SIZE * 0.95, x + 4.0, y - LEGEND_SIZE * 0.05)
                if kind == "outline":
                    picture.frame(key, swatch, 0.3)
                elif kind == "macro":
                    picture.box(key, swatch)
                    picture.frame(key, swatch, 0.25)
                else:
                    picture.box(key, swatch)
                picture.text("text", label, x + 5.5, y, LEGEND_SIZE, "left", "top")
                widest = max(widest, 5.5 + text_width(label, LEGEND_SIZE))
            y -= step
        lowest = min(lowest, y)
        x += widest + 5.0
    right = max(right, x)

    frame = kdb.DBox(left - 1.0, lowest - 1.0, right + 1.0, die.top + top_room)
    try:
        height = picture.save(args.out, frame, args.width)
    except RuntimeError as error:
        print(f"floorplan_picture: ERROR writing {args.out}: {error}")
        return 2
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print(f"floorplan_picture: ERROR no picture written to {args.out}")
        return 2
    print(f"floorplan_picture: wrote {args.out}, {args.width} x {height} px, "
          f"{os.path.getsize(args.out) // 1024} KB", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
