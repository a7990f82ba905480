#!/usr/bin/env python3
"""Nets to route anew around the violations that a detailed route left.

Usage: clean_nets.py ROUTED_DEF DRC_REPORT REACH_UM OUT_NETS

Each violation's box, grown by REACH_UM on every side, is a window. Every signal net with
a routed segment, via or patch inside a window is written to OUT_NETS, one name a line,
for flow/top/route_clean.tcl to take its wires off and route it again. Supply nets are
special nets and are never listed. A report line that names a box but cannot be read, a
report without a box while it counts violations, or a window that no net reaches stops the
script with an error. The windows themselves go to OUT_NETS.windows, one a line in
microns (x0 y0 x1 y1).
"""

import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def read_windows(report, reach):
    windows = []
    with open(report) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            match = BOX.search(line)
            if not match:
                sys.exit(f"clean_nets: cannot read report line: {line.strip()}")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            windows.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    return windows


def net_boxes(def_file):
    """Yield (net name, list of boxes in microns) for each net of the NETS section."""
    units = None
    in_nets = False
    name = None
    boxes = []
    last = None
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                if name is not None:
                    yield name, boxes
                return
            if text.startswith("- "):
                if name is not None:
                    yield name, boxes
                name = text.split()[1]
                boxes = []
                last = None
                continue
            if name is None:
                continue
            # a routed statement: LAYER ( x y [ext] ) ( x y [ext] ) ... [VIA]; RECT ( dx dy dx dy )
            if "ROUTED" in text or text.startswith("NEW"):
                last = None
                words = text.replace("+ ROUTED", "NEW").split()
                if "RECT" in words:
                    points = POINT.findall(text)
                    if len(points) != 2:
                        continue
                    # a patch is written relative to the point before it
                    anchor = POINT.findall(text.split("RECT")[0])
                    if not anchor:
                        continue
                    ax, ay = (float(v) for v in anchor[0])
                    dx0, dy0 = (float(v) for v in points[0])
                    dx1, dy1 = (float(v) for v in points[1])
                    boxes.append(((ax + dx0) / units, (ay + dy0) / units, (ax + dx1) / units, (ay + dy1) / units))
                    continue
                for px, py in POINT.findall(text):
                    x = last[0] if px == "*" else float(px)
                    y = last[1] if py == "*" else float(py)
                    if last is not None:
                        boxes.append((min(x, last[0]) / units, min(y, last[1]) / units,
                                      max(x, last[0]) / units, max(y, last[1]) / units))
                    else:
                        boxes.append((x / units, y / units, x / units, y / units))
                    last = (x, y)
    sys.exit("clean_nets: the DEF has no END NETS")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clean_nets.py ROUTED_DEF DRC_REPORT REACH_UM OUT_NETS")
    def_file, report, reach, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    windows = read_windows(report, reach)
    with open(report) as handle:
        text = handle.read()
    if not windows and "violation type" in text:
        sys.exit("clean_nets: the report names violations but no box")
    hits = [0] * len(windows)
    chosen = []
    for name, boxes in net_boxes(def_file):
        found = False
        for number, (wx0, wy0, wx1, wy1) in enumerate(windows):
            for bx0, by0, bx1, by1 in boxes:
                if bx0 <= wx1 and bx1 >= wx0 and by0 <= wy1 and by1 >= wy0:
                    hits[number] += 1
                    found = True
                    break
        if found:
            chosen.append(name)
    empty = [n for n, h in enumerate(hits) if h == 0]
    if empty:
        sys.exit(f"clean_nets: {len(empty)} of {len(windows)} windows reach no routed net")
    with open(out, "w") as handle:
        for name in chosen:
            handle.write(name + "\n")
    # the windows too, in microns, for the cleanup to spread the cells inside them
    with open(out + ".windows", "w") as handle:
        for x0, y0, x1, y1 in windows:
            handle.write(f"{x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}\n")
    print(f"clean_nets: {len(windows)} violations, windows grown by {reach} um, {len(chosen)} nets to route anew")


if __name__ == "__main__":
    main()
