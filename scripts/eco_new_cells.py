#!/usr/bin/env python3
# Spare cells of a connection list to new cells

import argparse
import collections
import re
import sys

# Faster twin of each spare role
# The spares are RVT and of the smallest drive. A new cell takes the cell
# of the same function at the next drive up, in the threshold voltage that
# --vt names, because the patch lies on the fill unit's slowest control
# paths.
NEW_CELL = {
    "inv": "INVx2",
    "buf": "BUFx4",
    "nand": "NAND2x2",
    "nor": "NOR2x2",
    "mux": "AO22x2",
    "xor": "XOR2x1",
}


def read_list(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in ("connect", "tie"):
            sys.exit(f"new_cells: line {number} of {path} is neither connect nor tie: {line.strip()}")
        rows.append(fields)
    return rows


def read_def(path, wanted):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    places = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end]):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    start = text.index("\nNETS", end)
    end = text.index("END NETS", start)
    members = collections.defaultdict(list)
    for block in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)", block)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        net = match.group(1).replace("\\", "")
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0]):
            instance = instance.replace("\\", "")
            if instance != "PIN":
                members[net].append(instance)
    return places, members


def main():
    parser = argparse.ArgumentParser(description="Turn the spare cells of a connection list into new cells")
    parser.add_argument("connections", help="connection list of the metal-only method")
    parser.add_argument("--def", dest="def_file", required=True, help="released final DEF")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--vt", choices=["L", "SL"], default="L", help="LVT or SLVT cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_list(args.connections)
    spares = sorted({row[1] for row in rows if row[1].startswith("spare_")})
    if not spares:
        sys.exit("new_cells: the connection list rewires no spare cell")
    names = {spare: f"{args.prefix}cell_{index}" for index, spare in enumerate(spares)}
    print(f"new_cells: {len(spares)} spare cells in {args.connections}")

    # Find where the nets of every spare lie
    nets = collections.defaultdict(set)
    for row in rows:
        if row[0] == "connect" and row[1] in names:
            nets[row[1]].add(row[3])
    wanted = {row[3] for row in rows if row[0] == "connect"}
    places, members = read_def(args.def_file, wanted)
    for row in rows:
        if row[0] == "connect" and row[1] not in names and row[1] in places:
            members[row[3]].append(row[1])
    print(f"new_cells: {len(places)} placed cells and {len(members)} nets read from {args.def_file}")

    # Place each new cell at the centre of the cells on its nets
    # The released cells stay where they are, and the new cells move to the
    # mean of their neighbours until the places settle.
    point = {}
    for _ in range(50):
        for spare in spares:
            around = []
            for net in nets[spare]:
                around += [places[cell] for cell in members.get(net, []) if cell in places and not cell.startswith("spare_")]
                around += [point[other] for other in spares if other != spare and other in point and net in nets[other]]
            if around:
                point[spare] = (sum(x for x, _ in around) / len(around), sum(y for _, y in around) / len(around))
    missing = [spare for spare in spares if spare not in point]
    if missing:
        sys.exit(f"new_cells: no placed neighbour for {', '.join(missing)}")

    # Write the list of the all-layer method
    lines = [f"# connection list of an all-layer ECO, written by scripts/eco_new_cells.py from {args.connections}"]
    for spare in spares:
        role = spare.split("_")[2]
        if role not in NEW_CELL:
            sys.exit(f"new_cells: {spare} has no new master for its role {role}")
        x, y = point[spare]
        lines.append(f"cell\t{names[spare]}\t{NEW_CELL[role]}_ASAP7_75t_{args.vt}\t{x:.3f}\t{y:.3f}")
    for row in rows:
        lines.append("\t".join([row[0], names.get(row[1], row[1])] + row[2:]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"new_cells: wrote {len(spares)} new cells to {args.out}")


if __name__ == "__main__":
    main()
