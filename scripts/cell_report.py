#!/usr/bin/env python3
# Cell list and Vt report

import argparse
import gzip
import os
import re
import sys
from collections import Counter

SLVT_CAP = 25.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
ROWS = ["LVT", "RVT", "SLVT", "macros", "physical", "other"]

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"(?:[^\"\\]|\\.)*\"|\S")
SKIPPED = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
           "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer",
           "logic", "timeunit", "timeprecision"}
PRIMITIVES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1",
              "notif0", "notif1", "pullup", "pulldown"}


class ReportError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        text = handle.read()
    if not text.strip():
        raise ReportError(f"{path} is empty")
    return text


def read_allowed(path):
    allowed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if number == 1:
            if fields[:3] != ["cell", "vt", "kind"]:
                raise ReportError(f"{path}: not a cell list (header {line!r})")
            continue
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        allowed[fields[0]] = (fields[1], fields[2])
    if not allowed:
        raise ReportError(f"{path} lists no cells")
    return allowed


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def skip_group(tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ReportError(f"unbalanced {opening}{closing}")


def parse_verilog(path):
    """Return {module: Counter(instance type)} of a structural netlist."""
    tokens = VERILOG_TOKEN.findall(strip_verilog(read_text(path)))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("module", "macromodule"):
            raise ReportError(f"{path}: text outside a module near {' '.join(tokens[index:index + 6])!r}")
        name = tokens[index + 1]
        end = tokens.index(";", index)
        index = end + 1
        cells = Counter()
        while True:
            if index >= len(tokens):
                raise ReportError(f"{path}: module {name} has no endmodule")
            word = tokens[index]
            if word == "endmodule":
                index += 1
                break
            if word in SKIPPED:
                index = tokens.index(";", index) + 1
                continue
            if not re.match(r"[A-Za-z_\\]", word):
                raise ReportError(f"{path}: unparsed statement in {name} near {' '.join(tokens[index:index + 6])!r}")

            # Read one instantiation: type, optional parameters, then each
            # instance name with its optional range and connection list.
            index += 1
            if index < len(tokens) and tokens[index] == "#":
                index = skip_group(tokens, index + 1, "(", ")")
            while True:
                if index >= len(tokens) or not re.match(r"[A-Za-z_\\]", tokens[index]):
                    raise ReportError(f"{path}: instance of {word} in {name} has no name")
                index += 1
                if tokens[index] == "[":
                    index = skip_group(tokens, index, "[", "]")
                if tokens[index] != "(":
                    raise ReportError(f"{path}: instance of {word} in {name} has no connection list")
                index = skip_group(tokens, index, "(", ")")
                cells[word] += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise ReportError(f"{path}: unparsed instance of {word} in {name}")
                index += 1
                break
        if name in modules:
            raise ReportError(f"{path}: module {name} is defined twice")
        modules[name] = cells
    if not modules:
        raise ReportError(f"{path}: no module found")
    return modules


def flatten(modules, top):
    if top is None:
        used = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReportError(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise ReportError(f"no module {top}")
    leaves = Counter()

    def walk(name, times, path):
        if name in path:
            raise ReportError(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                walk(cell, times * count, path + [name])
            else:
                leaves[cell] += times * count

    walk(top, 1, [])
    return leaves


def parse_def(path):
    """Return the masters of a DEF's components and its spare cells."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not match:
        raise ReportError(f"{path}: no UNITS line or COMPONENTS section")
    scale = int(units.group(1))
    declared = int(match.group(1))
    leaves = Counter()
    spares = {}
    found = 0
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ReportError(f"{path}: unparsed component {statement.strip()[:60]!r}")
        leaves[fields[2]] += 1
        found += 1
        name = fields[1].replace("\\", "")
        if SPARE_NAME.match(name):
            place = PLACEMENT.search(statement)
            spares[name] = {"master": fields[2],
                            "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) / scale if place else None,
                            "y": int(place.group(3)) / scale if place else None,
                            "orient": place.group(4) if place else "-"}
    if found != declared:
        raise ReportError(f"{path}: COMPONENTS says {declared}, found {found}")
    return leaves, spares


def read_spare_table(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or line.startswith("name\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        name, _, master, status, x, y, orient = fields
        spares[name] = {"master": master, "status": status, "x": float(x), "y": float(y), "orient": orient}
    if not spares:
        raise ReportError(f"{path} lists no spare cell")
    return spares


def spare_table(spares, design, label):
    groups = {SPARE_NAME.match(name).group(1) for name in spares}
    flops = sum(1 for name in spares if name.endswith("_flop"))
    lines = [f"# spare cells of {design}{label}: {len(spares)} in {len(groups)} groups, {flops} flops",
             "# place is the lower left corner in um from the die origin, as the DEF gives it",
             "# written by scripts/cell_report.py",
             "name\tgroup\tmaster\tstatus\tx_um\ty_um\torient"]
    for name in sorted(spares):
        spare = spares[name]
        x = f"{spare['x']:.3f}" if spare["x"] is not None else "-"
        y = f"{spare['y']:.3f}" if spare["y"] is not None else "-"
        lines.append(f"{name}\t{SPARE_NAME.match(name).group(1)}\t{spare['master']}\t{spare['status']}\t"
                     f"{x}\t{y}\t{spare['orient']}")
    return "\n".join(lines) + "\n"


def compare_spares(spares, reference):
    """Return the differences from the floorplan's spare cells."""
    problems = []
    for name in sorted(set(reference) - set(spares)):
        problems.append(f"{name} is gone")
    for name in sorted(set(spares) - set(reference)):
        problems.append(f"{name} is new")
    for name in sorted(set(spares) & set(reference)):
        now, then = spares[name], reference[name]
        if now["master"] != then["master"]:
            problems.append(f"{name} is {now['master']}, was {then['master']}")
        if now["x"] is None or abs(now["x"] - then["x"]) > 0.0005 or abs(now["y"] - then["y"]) > 0.0005 \
                or now["orient"] != then["orient"]:
            problems.append(f"{name} moved from {then['x']:.3f} {then['y']:.3f} {then['orient']}")
    return problems


def row_of(cell, allowed):
    if cell in allowed:
        vt, kind = allowed[cell]
        if kind == "macro":
            return "macros", kind
        if kind == "physical":
            return "physical", kind
        return vt, kind
    return "other", None


def main():
    parser = argparse.ArgumentParser(description="Count instances by Vt and check them against the cell list.")
    parser.add_argument("design", help="structural Verilog netlist or DEF (.gz allowed)")
    parser.add_argument("--allowed", required=True, help="allowed.tsv of the cell subset")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--stage", default="", help="label for the report")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--spares", help="write the spare cells of a DEF to this table")
    parser.add_argument("--spare-reference", help="spare table of the floorplan, which every later stage must match")
    args = parser.parse_args()

    label = f" ({args.stage})" if args.stage else ""
    try:
        print(f"cell_report: reading {args.design}{label}", flush=True)
        allowed = read_allowed(args.allowed)
        kind = "def" if re.search(r"\.def(\.gz)?$", args.design) else "verilog"
        spares = {}
        if kind == "def":
            leaves, spares = parse_def(args.design)
        else:
            leaves = flatten(parse_verilog(args.design), args.top)
        if not leaves:
            raise ReportError(f"{args.design} holds no instance")
        if (args.spares or args.spare_reference) and kind != "def":
            raise ReportError("spare cells are read from a DEF only")
        reference = read_spare_table(args.spare_reference) if args.spare_reference else None
    except (ReportError, OSError, UnicodeDecodeError, EOFError, IndexError, ValueError) as error:
        print(f"cell_report: FAIL: cannot read: {error}", file=sys.stderr)
        return 2

    rows = Counter()
    sequential = Counter()
    off_list = Counter()
    for cell, count in leaves.items():
        row, what = row_of(cell, allowed)
        rows[row] += count
        if what == "sequential":
            sequential[row] += count
        if row == "other":
            off_list[cell] += count

    logic = rows["LVT"] + rows["RVT"] + rows["SLVT"]
    share = 100.0 * rows["SLVT"] / logic if logic else 0.0
    lines = [f"instances by Vt{label}: {args.design}",
             f"{'class':10s} {'instances':>10s} {'sequential':>11s} {'share':>7s}"]
    for row in ROWS:
        percent = f"{100.0 * rows[row] / logic:6.2f}%" if row in ("LVT", "RVT", "SLVT") and logic else ""
        lines.append(f"{row:10s} {rows[row]:10d} {sequential[row]:11d} {percent:>7s}")
    lines.append(f"{'total':10s} {sum(rows.values()):10d} {sum(sequential.values()):11d}")
    lines.append(f"SLVT share of standard cells (physical cells and macros aside): {share:.2f}% (cap {SLVT_CAP:.0f}%)")
    for cell, count in sorted(off_list.items()):
        lines.append(f"off-list: {cell} x{count}")

    failures = []
    if off_list:
        failures.append(f"{sum(off_list.values())} off-list instances of {len(off_list)} cells")
    if share > SLVT_CAP:
        failures.append(f"SLVT share {share:.2f}% over {SLVT_CAP:.0f}%")
    if logic == 0:
        failures.append("no standard cell found")

    # Check the spare cells
    # They are counted with every other cell above. Here they must be
    # fixed and, after the floorplan, where the floorplan put them. The
    # report's own lines keep the layout that the hand-off table reads, so
    # the spare summary goes to the log and the spare table.
    if kind == "def":
        groups = {SPARE_NAME.match(name).group(1) for name in spares}
        loose = sorted(name for name, spare in spares.items() if spare["status"] != "FIXED")
        summary = (f"spare cells{label}: {len(spares)} in {len(groups)} groups, "
                   f"{sum(1 for name in spares if name.endswith('_flop'))} flops, {len(loose)} not fixed")
        if loose:
            failures.append(f"{len(loose)} spare cells not fixed, such as {loose[0]}")
        if reference is not None:
            problems = compare_spares(spares, reference)
            summary += f", {len(problems)} differences from {args.spare_reference}"
            for problem in problems[:20]:
                print(f"cell_report: spare {problem}")
            if problems:
                failures.append(f"{len(problems)} spare cells gone, new or moved, such as {problems[0]}")
        print(f"cell_report: {summary}")
        if args.spares and not spares:
            failures.append("no spare cell found")
        if args.spares:
            with open(args.spares, "w") as handle:
                handle.write(spare_table(spares, args.design, label))
            print(f"cell_report: wrote {args.spares}")
    lines.append("cell_report: " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
