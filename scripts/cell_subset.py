#!/usr/bin/env python3
# ASAP7 cell subset

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

KIT = "/opt/orfs/flow/platforms/asap7"
FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
VTS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_32x46", "fakeram7_128x64"]
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEF_OF_VT = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
OUTPUTS = ["allowed.tsv", "removed.tsv", "dont_use.txt", "summary.txt", "lib"]

LIB_FILE = re.compile(
    r"^asap7sc7p5t_(?P<family>[A-Z]+)_(?P<vt>[A-Z]+)_(?P<corner>[A-Z]+)"
    r"_nldm_(?P<date>\d+)\.lib(?:\.gz)?$")
CELL_NAME = re.compile(
    r"^(?P<base>[A-Z][A-Z0-9_]*?)(?:x(?P<drive>\d*p?\d+)(?P<variant>[A-Za-z]*))?"
    r"_ASAP7_75t_(?P<suffix>L|R|SL)$")
TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]'
    r'|\b(?P<group>library|cell)\s*\(\s*"?(?P<name>[^)"\s]*)"?\s*\)', re.S)
SEQUENTIAL = re.compile(
    r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:")
COMMENT = re.compile(r"/\*.*?\*/", re.S)

# The rules, in the order in which a removed cell is reported. Each takes the
# parsed name and returns True where the cell goes.
#
# Drive strength is the token after the lower-case x, so xp33 is a drive of
# 0.33 and x5p33 (CKINVDCx5p33, ICGx5p33DC) is a drive of 5.33 and stays.
#
# AOI and OAI names list their terms after the prefix: AOI21 is a two-input
# AND and a single input, AOI311 a three-input AND and two single inputs, and
# OAI alike. A term of three or more inputs is a digit of 3 or more in that
# list. The compound names (A2O1A1I, O2A1O1I, A2O1A1O1I) give each term's
# width after its letter and are read the same way. An AO or OA cell is the
# same gate with an inverter on its output, so the rule removes AO32, OA33
# and the like too.


def is_xp33(name):
    return name["drive"] == "p33"


def has_three_input_term(name):
    base = name["base"]
    plain = re.fullmatch(r"(?:AOI|OAI|AO|OA)(\d+)", base)
    compound = re.fullmatch(r"(?:[AO]\d)+I", base)
    if plain:
        widths = plain.group(1)
    elif compound:
        widths = "".join(re.findall(r"[AO](\d)", base))
    else:
        return False
    return any(int(width) >= 3 for width in widths)


def is_adder_or_majority(name):
    return name["base"] in ("FA", "HA", "MAJ", "MAJI")


def is_slvt_sequential(name):
    return name["vt"] == "SLVT" and name["base"].startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def is_dffhq_x4(name):
    return name["base"] == "DFFHQ" and name["drive"] == "4"


RULES = [
    ("xp33_drive", "product: no xp33 drive variant", is_xp33),
    ("aoi_oai_three_input", "product: no AOI or OAI cell with a three-input term", has_three_input_term),
    ("adder_majority", "product: no full adder, half adder or majority cell", is_adder_or_majority),
    ("slvt_sequential", "product: no SLVT flop, latch or clock gate", is_slvt_sequential),
    ("flow_dffhqx4", "flow: DFFHQx4 has no scan twin", is_dffhq_x4),
]


class SubsetError(Exception):
    pass


def parse_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        raise SubsetError(f"cell {cell} does not follow the kit's naming")
    name = match.groupdict()
    name["vt"] = VT_OF_SUFFIX[name["suffix"]]
    return name


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
        return handle.read()


def scan_liberty(path):
    """Return the library name and a list of (cell, start, end, sequential)."""
    text = read_text(path)
    depth = 0
    library = None
    pending = None
    cells = []
    for token in TOKEN.finditer(text):
        word = token.group()
        if word == "{":
            if pending is not None and pending[2] is None:
                pending[2] = depth
            depth += 1
        elif word == "}":
            depth -= 1
            if depth < 0:
                raise SubsetError(f"{path}: unbalanced closing brace at offset {token.start()}")
            if pending is not None and depth == pending[2]:
                name, start, _ = pending
                end = text.find("\n", token.end())
                end = len(text) if end < 0 else end + 1
                body = COMMENT.sub("", text[start:end])
                cells.append((name, start, end, bool(SEQUENTIAL.search(body))))
                pending = None
        elif token.group("group") == "library":
            if depth != 0 or library is not None:
                raise SubsetError(f"{path}: a second library group")
            library = token.group("name")
        elif token.group("group") == "cell" and depth == 1:
            line_start = text.rfind("\n", 0, token.start()) + 1
            pending = [token.group("name"), line_start, None]
    if depth != 0 or pending is not None:
        raise SubsetError(f"{path}: the file ends inside a group (cut short?)")
    if library is None or not cells:
        raise SubsetError(f"{path}: no library or no cells found")
    return text, library, cells


def write_text(path, text):
    if path.endswith(".gz"):
        with gzip.open(path, "wt", encoding="utf-8", compresslevel=1) as handle:
            handle.write(text)
    else:
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text)


def subset_one(job):
    source, target, removed = job
    text, library, cells = scan_liberty(source)
    kept = []
    position = 0
    for cell, start, end, _ in cells:
        if cell in removed:
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])

    # Write no library that has lost every cell, because some readers refuse one.
    if target and len(removed.intersection(cell for cell, *_ in cells)) < len(cells):
        write_text(target, "".join(kept))
    return source, library, [(cell, sequential) for cell, _, _, sequential in cells]


def find_libraries(libdir, families, vts, corners):
    if not os.path.isdir(libdir):
        raise SubsetError(f"no Liberty folder {libdir}")
    found = {}
    for entry in sorted(os.listdir(libdir)):
        match = LIB_FILE.match(entry)
        if match and match["family"] in families and match["vt"] in vts and match["corner"] in corners:
            key = (match["family"], match["vt"], match["corner"])
            found.setdefault(key, []).append((match["date"], entry))
    if not found:
        raise SubsetError(f"no Liberty found in {libdir}")

    # Take one date per family where a corner has two files, the one that the
    # other corners of that family carry.
    chosen = {}
    for family in families:
        dates = [date for key, files in found.items() if key[0] == family for date, _ in files]
        for vt in vts:
            for corner in corners:
                files = found.get((family, vt, corner))
                if not files:
                    raise SubsetError(f"no Liberty for {family} {vt} {corner} in {libdir}")
                if len(files) > 1:
                    files = [max(files, key=lambda item: dates.count(item[0]))]
                chosen[(family, vt, corner)] = os.path.join(libdir, files[0][1])
    return chosen


def read_lef_macros(path):
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                names.append(fields[1])
    if not names:
        raise SubsetError(f"{path}: no MACRO found")
    return names


def classify(libraries, lefdir, vts, threads):
    """Read every Liberty once and return {cell: record} and the scan results."""
    cells = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(subset_one, [(path, None, set()) for path in libraries.values()]))
    by_path = {source: (library, found) for source, library, found in results}
    for (family, vt, corner), path in libraries.items():
        library, found = by_path[path]
        for cell, sequential in found:
            name = parse_name(cell)
            if name["vt"] != vt:
                raise SubsetError(f"{path}: cell {cell} is not {vt}")
            record = cells.setdefault(cell, {"name": name, "vt": vt, "sequential": sequential,
                                             "corners": set(), "physical": False})
            if record["sequential"] != sequential:
                raise SubsetError(f"{cell} is sequential in some corners only")
            record["corners"].add(corner)

    # Add the kit's physical-only cells (taps, fillers, decaps), which have a
    # LEF view and no Liberty view.
    for vt in vts:
        lef = os.path.join(lefdir, f"asap7sc7p5t_28_{LEF_OF_VT[vt]}_1x_220121a.lef")
        if not os.path.isfile(lef):
            raise SubsetError(f"no cell LEF {lef}")
        for cell in read_lef_macros(lef):
            if cell not in cells:
                name = parse_name(cell)
                cells[cell] = {"name": name, "vt": vt, "sequential": False,
                               "corners": set(), "physical": True}
    return cells


def check_complete(cells, corners):
    for cell, record in cells.items():
        if not record["physical"] and record["corners"] != set(corners):
            missing = ", ".join(sorted(set(corners) - record["corners"]))
            raise SubsetError(f"{cell} has no Liberty view at {missing}")


def apply_rules(cells):
    for record in cells.values():
        record["rules"] = [key for key, _, rule in RULES if rule(record["name"])]

    # Refuse a sequential SLVT cell that no rule names, so a new family in the
    # kit cannot slip into the subset unseen.
    for cell, record in sorted(cells.items()):
        if record["vt"] == "SLVT" and record["sequential"] and not record["rules"]:
            raise SubsetError(f"{cell} is a sequential SLVT cell that no rule removes")


def write_lists(cells, macros, out):
    os.makedirs(out, exist_ok=True)
    kind = {True: "sequential", False: "combinational"}
    with open(os.path.join(out, "allowed.tsv"), "w") as allowed, \
            open(os.path.join(out, "removed.tsv"), "w") as removed, \
            open(os.path.join(out, "dont_use.txt"), "w") as dont_use:
        allowed.write("cell\tvt\tkind\n")
        removed.write("cell\tvt\tkind\trules\n")
        for cell in sorted(cells):
            record = cells[cell]
            what = "physical" if record["physical"] else kind[record["sequential"]]
            if record["rules"]:
                removed.write(f"{cell}\t{record['vt']}\t{what}\t{','.join(record['rules'])}\n")
                dont_use.write(f"{cell}\n")
            else:
                allowed.write(f"{cell}\t{record['vt']}\t{what}\n")
        for macro in macros:
            allowed.write(f"{macro}\tmacro\tmacro\n")


def copy_macros(libdir, macros, out):
    for macro in macros:
        source = os.path.join(libdir, f"{macro}.lib")
        if not os.path.isfile(source):
            raise SubsetError(f"no Liberty for macro {macro} in {libdir}")
        _, library, found = scan_liberty(source)
        if [cell for cell, *_ in found] != [macro]:
            raise SubsetError(f"{source} does not hold the one cell {macro}")
        shutil.copyfile(source, os.path.join(out, os.path.basename(source)))


def summarize(cells, macros):
    lines = []
    removed = [record for record in cells.values() if record["rules"]]
    lines.append(f"cells read: {len(cells)} ({sum(r['physical'] for r in cells.values())} physical only)")
    for key, text, _ in RULES:
        matched = sum(key in record["rules"] for record in cells.values())
        first = sum(record["rules"][:1] == [key] for record in removed)
        lines.append(f"  {key:22s} {matched:4d} matched, {first:4d} first  ({text})")
    lines.append(f"removed: {len(removed)}")
    for vt in VTS:
        kept = sum(1 for r in cells.values() if r["vt"] == vt and not r["rules"])
        gone = sum(1 for r in cells.values() if r["vt"] == vt and r["rules"])
        if kept or gone:
            lines.append(f"  {vt:5s} allowed {kept:4d}, removed {gone:4d}")
    allowed = len(cells) - len(removed) + len(macros)
    lines.append(f"allowed: {allowed} (with {len(macros)} macros)")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Build the yield-approved ASAP7 cell subset.")
    parser.add_argument("--libdir", default=os.path.join(KIT, "lib", "NLDM"))
    parser.add_argument("--lefdir", default=os.path.join(KIT, "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--families", nargs="+", default=FAMILIES)
    parser.add_argument("--vts", nargs="+", default=VTS, choices=VTS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--macros", nargs="*", default=MACROS)
    parser.add_argument("--no-copies", action="store_true", help="write the lists only")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        print(f"cell_subset: reading Liberty in {args.libdir}", flush=True)
        libraries = find_libraries(args.libdir, args.families, args.vts, args.corners)
        print(f"cell_subset: {len(libraries)} files, {len(args.macros)} macros", flush=True)
        cells = classify(libraries, args.lefdir, args.vts, args.threads)
        check_complete(cells, args.corners)
        apply_rules(cells)

        # Write into a fresh folder so that no old copy survives a failed run.
        partial = os.path.join(args.out, ".partial")
        shutil.rmtree(partial, ignore_errors=True)
        write_lists(cells, args.macros, partial)
        lines = summarize(cells, args.macros)
        with open(os.path.join(partial, "summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        if not args.no_copies:
            libout = os.path.join(partial, "lib")
            os.makedirs(libout)
            removed = {cell for cell, record in cells.items() if record["rules"]}
            jobs = [(path, os.path.join(libout, os.path.basename(path)), removed)
                    for path in libraries.values()]
            print(f"cell_subset: writing {len(jobs)} Liberty copies", flush=True)
            with ProcessPoolExecutor(max_workers=args.threads) as pool:
                for source, _, found in pool.map(subset_one, jobs):
                    left = sum(cell not in removed for cell, _ in found)
                    note = "" if left else ", no copy written"
                    print(f"  {os.path.basename(source)}: {left} of {len(found)} cells kept{note}", flush=True)
            copy_macros(args.libdir, args.macros, libout)

        for entry in OUTPUTS:
            target = os.path.join(args.out, entry)
            if os.path.isdir(target):
                shutil.rmtree(target)
            elif os.path.exists(target):
                os.remove(target)
            if os.path.exists(os.path.join(partial, entry)):
                os.rename(os.path.join(partial, entry), target)
        os.rmdir(partial)
        for line in lines:
            print(line)
        print(f"cell_subset: wrote {args.out}")
    except (SubsetError, OSError, UnicodeDecodeError, EOFError) as error:
        print(f"cell_subset: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
