#!/usr/bin/env python3
# Global route congestion map

import argparse
import gzip
import re
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# Layers that a macro blocks, up to its M4 pins
BLOCKED = ("M1", "M2", "M3", "M4")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path, encoding="utf-8")


def read_pitches(lef_path):
    pitches = {}
    layer = None
    with open_text(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["PITCH"]:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    missing = [name for name in HORIZONTAL + VERTICAL if name not in pitches]
    if missing:
        sys.exit(f"congestion_map: no pitch for {' '.join(missing)} in {lef_path}")
    return pitches


def read_def(def_path, macro_masters):
    units = None
    die = None
    macros = []
    sizes = {}
    in_components = False
    with open_text(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(1) in macro_masters:
                    macros.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or die is None:
        sys.exit(f"congestion_map: no units or die area in {def_path}")
    for master, width, height in macro_masters.values():
        sizes[master] = (round(width * units), round(height * units))
    boxes = []
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return units, die, boxes


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                    master = None
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (master, float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_guides(guide_path, gcell, origin_x, origin_y, columns, rows):
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in HORIZONTAL + VERTICAL}
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    nets = 0
    with open_text(guide_path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(":
                nets += 1
                continue
            match = box.match(line)
            if not match or match.group(5) not in demand:
                continue
            x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
            grid = demand[match.group(5)]
            for row in range(max(0, (y1 - origin_y) // gcell), min(rows, (y2 - origin_y - 1) // gcell + 1)):
                line_cells = grid[row]
                for column in range(max(0, (x1 - origin_x) // gcell), min(columns, (x2 - origin_x - 1) // gcell + 1)):
                    line_cells[column] += 1
    if nets == 0:
        sys.exit(f"congestion_map: no net in {guide_path}")
    return demand, nets


def read_overflow(report_path, units):
    places = []
    pattern = re.compile(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)")
    with open_text(report_path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                places.append(tuple(round(float(value) * units) for value in match.groups()))
    return places


def colour(ratio):
    # Blue through green and yellow to red at full use
    ratio = max(0.0, min(ratio, 1.0))
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 80)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw routing demand over capacity from global route guides.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--congestion", help="congestion report of the router, marked in white")
    parser.add_argument("--gcell-um", type=float, default=0.57)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitches = read_pitches(args.tech_lef)
    units, die, macros = read_def(args.def_file, read_macro_sizes(args.macro_lefs))
    gcell = round(args.gcell_um * units)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    print(f"congestion_map: {columns} x {rows} gcells of {args.gcell_um} um, {len(macros)} macros", flush=True)
    demand, nets = read_guides(args.guides, gcell, die[0], die[1], columns, rows)
    print(f"congestion_map: read the guides of {nets} nets", flush=True)

    # Demand over track capacity, by direction
    covered = [[False] * columns for _ in range(rows)]
    for x1, y1, x2, y2 in macros:
        for row in range(max(0, (y1 - die[1]) // gcell), min(rows, (y2 - die[1]) // gcell)):
            for column in range(max(0, (x1 - die[0]) // gcell), min(columns, (x2 - die[0]) // gcell)):
                covered[row][column] = True
    worst = {"horizontal": 0.0, "vertical": 0.0}
    ratios = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            for name, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
                usable = [layer for layer in layers if not (covered[row][column] and layer in BLOCKED)]
                capacity = sum(args.gcell_um / pitches[layer] for layer in usable)
                used = sum(demand[layer][row][column] for layer in usable)
                ratio = used / capacity if capacity else 0.0
                ratios[row][column] = max(ratios[row][column], ratio)
                worst[name] = max(worst[name], ratio)

    # Draw, north up
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            tint = colour(ratios[row][column])
            if covered[row][column]:
                tint = tuple(value // 2 + 40 for value in tint)
            for dy in range(scale):
                line = pixels[height - 1 - (row * scale + dy)]
                for dx in range(scale):
                    line[column * scale + dx] = tint
    overflow = read_overflow(args.congestion, units) if args.congestion else []
    for x1, y1, x2, y2 in overflow:
        for y in range(max(0, (y1 - die[1]) * scale // gcell), min(height, (y2 - die[1]) * scale // gcell + 1)):
            for x in range(max(0, (x1 - die[0]) * scale // gcell), min(width, (x2 - die[0]) * scale // gcell + 1)):
                pixels[height - 1 - y][x] = (255, 255, 255)
    write_png(args.out, pixels, width, height)
    print(f"congestion_map: worst guide demand {worst['horizontal']:.0%} of horizontal and "
          f"{worst['vertical']:.0%} of vertical tracks, {len(overflow)} overflow places marked", flush=True)
    print(f"congestion_map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
