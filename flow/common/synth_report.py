#!/usr/bin/env python3
"""Cell counts of a synthesized level."""

import json
import re
import sys
from collections import Counter

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kind_of(cell_type):
    if cell_type.startswith(("DFF", "SDF")):
        return "flop"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    if cell_type.startswith("fakeram"):
        return "sram"
    return "logic"


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    print(f"cell counts of {top} from {netlist}")
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    design = {name: body for name, body in modules.items()
              if not body.get("attributes", {}).get("blackbox")}

    # count leaf cells of each module and its submodules
    own = {}
    children = {}
    gated = Counter()
    for name, body in design.items():
        counts = Counter()
        subs = []
        gclk_nets = set()
        for cell in body["cells"].values():
            if cell["type"].startswith("ICG"):
                gclk_nets.update(cell["connections"].get("GCLK", []))
        for cell in body["cells"].values():
            cell_type = cell["type"]
            if cell_type in design:
                subs.append(cell_type)
                continue
            counts[kind_of(cell_type)] += 1
            match = VT_PATTERN.search(cell_type)
            if match:
                counts["vt_" + VT_NAMES[match.group(1)]] += 1
            if kind_of(cell_type) == "flop":
                clock = cell["connections"].get("CLK", [])
                if clock and clock[0] in gclk_nets:
                    counts["gated_flop"] += 1
        own[name] = counts
        children[name] = subs

    def total(name):
        counts = Counter(own[name])
        for sub in children[name]:
            counts.update(total(sub))
        return counts

    def cells(counts):
        return counts["flop"] + counts["clock_gate"] + counts["logic"]

    # report each unit below the top, then the level
    rows = []

    def walk(name, depth, copies):
        rows.append((depth, name, copies, total(name)))
        for sub in sorted(set(children[name])):
            walk(sub, depth + 1, children[name].count(sub))

    walk(top, 0, 1)
    print(f"{'module':40s} {'copies':>6s} {'cells':>8s} {'flops':>7s} {'gated':>7s} {'ICG':>5s} {'SRAM':>5s}")
    for depth, name, copies, counts in rows:
        label = "  " * depth + name
        print(f"{label[:40]:40s} {copies:6d} {cells(counts):8d} {counts['flop']:7d} {counts['gated_flop']:7d} "
              f"{counts['clock_gate']:5d} {counts['sram']:5d}")

    level = total(top)
    standard = cells(level)
    print(f"level {top}: {standard} standard cells, {level['sram']} SRAMs")
    if standard:
        for vt in ("LVT", "RVT", "SLVT"):
            share = 100.0 * level["vt_" + vt] / standard
            print(f"  {vt:5s} {level['vt_' + vt]:8d} cells  {share:5.1f}%")
    if level["flop"]:
        share = 100.0 * level["gated_flop"] / level["flop"]
        print(f"  flops behind clock gates: {level['gated_flop']} of {level['flop']} ({share:.1f}%)")


if __name__ == "__main__":
    main()
