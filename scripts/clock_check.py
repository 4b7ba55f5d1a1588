#!/usr/bin/env python3
# Clock insertion and skew check

import argparse
import os
import re
import subprocess
import sys
import tempfile

SINK_LINE = re.compile(r"^SINK (flop|macro) (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
COUNT_LINE = re.compile(r"^COUNT (flop|macro) ([0-9]+)$")
UNIT_LINE = re.compile(r"^UNIT ([0-9.eE+-]+)$")

# Timing session
# Registers come from the timer, macros from the database, so a macro that
# the timer does not count as a register is still measured. Each sink gets
# the early and late arrival of the rising clock edge.
SESSION = r"""
foreach lib $libraries {
  read_liberty $lib
}
if {$design_kind eq "db"} {
  read_db $design
} elseif {$design_kind eq "def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_verilog $design
  link_design $top
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
if {$rc_script ne ""} {
  source $rc_script
  set_wire_rc -clock -layer $clock_layer
}
if {$design_kind ne "verilog"} {
  if {$given_spef ne ""} {
    read_spef $given_spef

    # Count the drivers whose nets the SPEF covers in part
    # A SPEF of another layout leaves the nets that differ partly
    # annotated, which read_spef only warns about.
    with_output_to_variable annotation { report_parasitic_annotation }
    if {[regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
      puts "PARTIAL $partial"
    }
  } elseif {$extraction_rules ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules

    # Read the extracted wires back
    # The timer does not use the extraction until its SPEF is read, and
    # without this the tree was timed with pin loads alone, about 90 ps
    # early at SS (run full-8).
    write_spef $spef_file
    read_spef $spef_file
  } else {
    estimate_parasitics -placement
  }
}

set macro_cells {}
set macro_names {}
if {$design_kind ne "verilog"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_cells [get_cells [$inst getName]]
      lappend macro_names [string map {\\ {}} [$inst getName]]
    }
  }
}

proc rise_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

puts "UNIT [sta::time_sta_ui 1e-12]"
set flops 0
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set inst_name [get_full_name [$pin instance]]
  if {$inst_name in $macro_names} {
    continue
  }
  incr flops
  set times [rise_arrival $pin $clock_name]
  puts "SINK flop [get_full_name $pin] [expr {[llength $times] ? [join $times { }] : {nan nan}}]"
}
puts "COUNT flop $flops"
set macros 0
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr macros
    set times [rise_arrival $pin $clock_name]
    puts "SINK macro [get_full_name $pin] [expr {[llength $times] ? [join $times { }] : {nan nan}}]"
  }
}
puts "COUNT macro $macros"
"""


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^([A-Z_0-9]+): ?(.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(args, settings, work):
    libraries = settings.get("SLOW_LIB_FILES", "").split()
    if not libraries:
        raise CheckError("the settings name no SLOW_LIB_FILES")
    if args.db:
        kind, design = "db", args.db
    elif args.def_file:
        kind, design = "def", args.def_file
    else:
        kind, design = "verilog", args.verilog
    lefs = [settings.get("TECH_LEF", "")] + settings.get("SC_LEF", "").split() + \
        settings.get("ADDITIONAL_LEFS", "").split()
    lefs = [lef for lef in lefs if lef]
    if kind == "def" and not lefs:
        raise CheckError("the settings name no LEF files for a DEF")
    for path in [design, args.sdc] + libraries + (lefs if kind == "def" else []):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    rc_script = settings.get("SET_RC_TCL", "") if kind != "verilog" else ""
    rules = settings.get("RCX_RULES", "") if args.extract else ""
    if args.extract and not rules:
        raise CheckError("extraction asked for, but the settings name no RCX_RULES")
    if args.spef:
        if kind == "verilog":
            raise CheckError("a SPEF needs a routed database or DEF, not a netlist")
        if not os.path.isfile(args.spef):
            raise CheckError(f"no file {args.spef}")

    script = os.path.join(work, "clock_check.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(f"set libraries {tcl_list(os.path.abspath(path) for path in libraries)}\n")
        handle.write(f"set lefs {tcl_list(os.path.abspath(path) for path in lefs)}\n")
        handle.write(f"set design_kind {kind}\n")
        handle.write(f"set design {{{os.path.abspath(design)}}}\n")
        handle.write(f"set top {{{args.top}}}\n")
        handle.write(f"set sdc {{{os.path.abspath(args.sdc)}}}\n")
        handle.write(f"set rc_script {{{rc_script}}}\n")
        handle.write(f"set clock_layer {args.clock_layer}\n")
        handle.write(f"set extraction_rules {{{rules}}}\n")
        handle.write(f"set spef_file {{{os.path.abspath(os.path.join(work, 'wires.spef'))}}}\n")
        handle.write(f"set given_spef {{{os.path.abspath(args.spef) if args.spef else ''}}}\n")
        handle.write(f"set clock_name {args.clock}\n")
        handle.write(SESSION)
    log = os.path.join(work, "clock_check.log")
    print(f"clock_check: timing {design} at the slow corner, log in {log}", flush=True)
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run([args.exe, "-no_init", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"the timing session exited {result.returncode}:\n{tail}")
    if args.spef:
        partial = re.search(r"^PARTIAL ([0-9]+)$", text, re.MULTILINE)
        if not partial:
            raise CheckError(f"the session gave no annotation count for {args.spef}")
        if int(partial.group(1)) > 0:
            raise CheckError(f"{partial.group(1)} drivers only partly annotated by {args.spef}, "
                             "which belongs to another layout")
    return text


def parse(text, clock):
    sinks = {"flop": [], "macro": []}
    counts = {}
    unit = None
    for line in text.splitlines():
        match = SINK_LINE.match(line)
        if match:
            kind, pin, early, late = match.groups()
            sinks[kind].append((pin, float(early), float(late)))
            continue
        if line.startswith("SINK "):
            if " nan nan" in line:
                raise CheckError(f"no rising {clock} arrival at {line.split()[2]}")
            raise CheckError(f"unparsed line: {line}")
        match = COUNT_LINE.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        match = UNIT_LINE.match(line)
        if match:
            unit = float(match.group(1))
    if unit is None or set(counts) != {"flop", "macro"}:
        raise CheckError("the timing session ended before its last report line")
    for kind in ("flop", "macro"):
        if counts[kind] != len(sinks[kind]):
            raise CheckError(f"{counts[kind]} {kind} sinks counted, {len(sinks[kind])} read")
    return sinks, unit


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of one clock over its "
                                     "flops and macro clock pins, at the slow corner.")
    parser.add_argument("--exe", required=True, help="timing executable with OpenROAD's commands")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="database after the clock tree")
    source.add_argument("--def", dest="def_file", help="DEF after the clock tree")
    source.add_argument("--verilog", help="structural netlist, timed without wires")
    parser.add_argument("--top", default="", help="top module of --verilog")
    parser.add_argument("--sdc", required=True, help="SDC of the mode")
    parser.add_argument("--settings", required=True,
                        help="flow settings with SLOW_LIB_FILES, SET_RC_TCL, RCX_RULES and the LEFs")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--macros", type=int, default=24, help="macro clock pins expected")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps")
    wires = parser.add_mutually_exclusive_group()
    wires.add_argument("--extract", action="store_true", help="extract routed wires")
    wires.add_argument("--spef", help="read the routed wires from this SPEF, such as the hand-off's")
    parser.add_argument("--clock-layer", default="M5", help="layer of clock wire estimates")
    parser.add_argument("--work", help="folder for the session's script and log")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    if args.verilog and not args.top:
        parser.error("--verilog needs --top")

    try:
        settings = read_settings(args.settings)
        work = args.work or tempfile.mkdtemp(prefix="clock_check_")
        os.makedirs(work, exist_ok=True)
        text = run_session(args, settings, work)
        sinks, unit = parse(text, args.clock)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"clock_check: ERROR {error}")
        print("clock_check: FAIL (the check could not run)")
        return 2

    # Convert to ps
    scale = 1.0 / unit
    lines = []
    failed = []
    all_sinks = sinks["flop"] + sinks["macro"]
    if not sinks["flop"]:
        failed.append(f"no flop of {args.clock} found")
    if len(sinks["macro"]) != args.macros:
        failed.append(f"{len(sinks['macro'])} macro clock pins found, {args.macros} expected")

    # Report each group and the whole
    lines.append(f"clock {args.clock}, slow corner, rising edge, late arrival in ps")
    if args.spef:
        lines.append(f"wires read from {args.spef}")
    lines.append(f"{'sinks':<8} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}")
    for name, group in (("flops", sinks["flop"]), ("macros", sinks["macro"]), ("all", all_sinks)):
        if not group:
            lines.append(f"{name:<8} {0:>6}")
            continue
        late = [entry[2] * scale for entry in group]
        lines.append(f"{name:<8} {len(group):>6} {min(late):8.1f} {sum(late) / len(late):8.1f} "
                     f"{max(late):8.1f} {max(late) - min(late):8.1f}")
    if all_sinks:
        latest = max(all_sinks, key=lambda entry: entry[2])
        earliest = min(all_sinks, key=lambda entry: entry[2])
        insertion = latest[2] * scale
        skew = (latest[2] - earliest[2]) * scale
        early_spread = (latest[2] - min(entry[1] for entry in all_sinks)) * scale
        lines.append(f"latest   {latest[0]} {insertion:.1f}")
        lines.append(f"earliest {earliest[0]} {earliest[2] * scale:.1f}")
        lines.append(f"insertion delay {insertion:.1f} ps (limit {args.max_insertion:.0f})")
        lines.append(f"skew {skew:.1f} ps (limit {args.max_skew:.0f})")
        lines.append(f"latest late against earliest early, derates included: {early_spread:.1f} ps")
        if insertion > args.max_insertion:
            failed.append(f"insertion delay {insertion:.1f} ps over {args.max_insertion:.0f}")
        if skew > args.max_skew:
            failed.append(f"skew {skew:.1f} ps over {args.max_skew:.0f}")
    for reason in failed:
        lines.append(f"FAIL {reason}")
    lines.append("clock_check: FAIL" if failed else "clock_check: PASS")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
