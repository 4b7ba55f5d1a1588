#!/usr/bin/env python3
# Mutant block beside the original

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^  logic\b[^;=]*?\b(\w+)\s*((?:\[[^\]]*\]\s*)*);\s*$")
ASSIGNMENT = re.compile(r"^\s*(\w+)\s*(?:\[[^=]*\])?\s*=(?!=)")
SUFFIX = "_mutant"


def fail(message):
    sys.exit(f"shadow_block: {message}")


# Find the lines from the start comment to the end of the always_comb block after the end comment
def region(lines, start, end, name):
    first = [index for index, line in enumerate(lines) if start in line]
    last = [index for index, line in enumerate(lines) if end in line]
    if len(first) != 1 or len(last) != 1:
        fail(f"{name}: each marker must occur once")
    opening = next((index for index in range(last[0], len(lines)) if lines[index] == "  always_comb begin"), None)
    if opening is None:
        fail(f"{name}: no always_comb block after '{end}'")
    closing = next((index for index in range(opening + 1, len(lines)) if lines[index] == "  end"), None)
    if closing is None or first[0] > opening:
        fail(f"{name}: the block after '{end}' does not close")
    return first[0], closing + 1


def main():
    parser = argparse.ArgumentParser(description="Put a mutant's changed block beside the original, with checks")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--start", required=True, help="comment that opens the block")
    parser.add_argument("--end", required=True, help="comment above the last always_comb of the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gold = Path(args.gold).read_text().splitlines()
    mutant = Path(args.mutant).read_text().splitlines()
    gold_first, gold_last = region(gold, args.start, args.end, args.gold)
    mutant_first, mutant_last = region(mutant, args.start, args.end, args.mutant)

    # Check that the mutant changes this block alone
    if gold[:gold_first] != mutant[:mutant_first] or gold[gold_last:] != mutant[mutant_last:]:
        fail("the mutant changes lines outside the block")
    if gold[gold_first:gold_last] == mutant[mutant_first:mutant_last]:
        fail("the mutant does not change the block")
    print(f"shadow_block: the mutant changes lines {gold_first + 1} to {gold_last} only")

    # Rename every module signal that the block assigns
    declarations = {}
    for line in gold:
        match = DECLARATION.match(line)
        if match:
            declarations[match.group(1)] = (line, match.group(2).strip())
    block = mutant[mutant_first:mutant_last]
    assigned = []
    for line in block:
        match = ASSIGNMENT.match(line)
        if match and match.group(1) in declarations and match.group(1) not in assigned:
            assigned.append(match.group(1))
    if not assigned:
        fail("the block assigns no module signal")

    def rename(line):
        for name in assigned:
            line = re.sub(rf"\b{name}\b", name + SUFFIX, line)
        return line

    # Compare every assigned signal that is read outside the block
    outside = "\n".join(gold[:gold_first] + gold[gold_last:])
    checked = [name for name in assigned if re.search(rf"\b{name}\b", outside.replace(declarations[name][0], ""))]
    if not checked:
        fail("no signal of the block is read outside it")
    print(f"shadow_block: {len(assigned)} signals renamed, compared where read outside: {' '.join(checked)}")

    shadow = ["", "  // Mutant block on the same registers",
              "  // Written by tests/mutant_proofs/shadow_block.py for the prover only."]
    shadow += [rename(declarations[name][0]) for name in assigned]
    shadow += [""] + [rename(line) for line in block]
    shadow += ["", "  // Compare from the first clock edge on", "  logic shadow_settled = 1'b0;", "",
               "  always_ff @(posedge clk) begin", "    shadow_settled <= 1'b1;", "  end", "",
               "  always_comb begin", "    if (shadow_settled) begin"]
    for name in checked:
        unpacked = declarations[name][1]
        if unpacked:
            size = unpacked.strip("[]")
            shadow += [f"      for (int index = 0; index < {size}; index++) begin",
                       f"        assert ({name}[index] == {name}{SUFFIX}[index]);", "      end"]
        else:
            shadow.append(f"      assert ({name} == {name}{SUFFIX});")
    shadow += ["    end", "  end", ""]

    closing = max(index for index, line in enumerate(gold) if line.startswith("endmodule"))
    Path(args.out).write_text("\n".join(gold[:closing] + shadow + gold[closing:]) + "\n")
    print(f"shadow_block: wrote {args.out}")


if __name__ == "__main__":
    main()
