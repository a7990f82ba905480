# Tally of a detailed route's violation markers by floorplan region and layer
#
# Usage: openroad -python -exit flow/top/markers.py DATABASE DRC_REPORT [OUT_TXT]
# The regions come from the database's lanes and banks: the pin channels inside each
# pair, the gaps between the pairs' backs, the two row ends, the two strips, the gap
# between the lanes, the columns, and the blocks themselves. A marker counts in the
# region that holds its centre. A report line that names a box but cannot be read
# stops the script, as does a report without any marker line.

import re
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

if len(sys.argv) < 3:
    sys.exit("markers: usage: markers.py DATABASE DRC_REPORT [OUT_TXT]")
db_file, report_file = sys.argv[1:3]
out_file = sys.argv[3] if len(sys.argv) > 3 else None

tech = Tech()
design = Design(tech)
design.readDb(db_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def box_um(inst):
    box = inst.getBBox()
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


lanes = [box_um(i) for i in block.getInsts() if i.getMaster().getName() == "rec_lane"]
banks = sorted((box_um(i) for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x256"))
if len(lanes) != 4 or len(banks) != 8:
    sys.exit(f"markers: expected 4 lanes and 8 banks, found {len(lanes)} and {len(banks)}")
die = block.getDieArea()
die_w, die_h = die.xMax() / dbu, die.yMax() / dbu
row_y0 = min(b[1] for b in banks)
row_y1 = max(b[3] for b in banks)
south_lanes = sorted(l for l in lanes if l[3] <= row_y0)
north_lanes = sorted(l for l in lanes if l[1] >= row_y1)


def region(x, y):
    for number, b in enumerate(banks):
        if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
            return "over the banks"
    for l in lanes:
        if l[0] <= x <= l[2] and l[1] <= y <= l[3]:
            return "over the lanes"
    if row_y0 <= y <= row_y1:
        if x < banks[0][0]:
            return "west row end"
        if x > banks[-1][2]:
            return "east row end"
        for pair in range(4):
            if banks[2 * pair][2] <= x <= banks[2 * pair + 1][0]:
                return f"pin channel {pair}"
        return "between the pairs"
    if south_lanes[0][3] < y < row_y0:
        return "south strip"
    if row_y1 < y < north_lanes[0][1]:
        return "north strip"
    if south_lanes[0][2] < x < south_lanes[1][0]:
        return "between the lanes"
    return "columns and edges"


box_line = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)")
by_region = Counter()
by_layer = defaultdict(Counter)
total = 0
with open(report_file) as handle:
    for line in handle:
        if "bbox" not in line:
            continue
        found = box_line.search(line)
        if not found:
            sys.exit(f"markers: unreadable box line: {line.strip()}")
        x0, y0, x1, y1 = (float(v) for v in found.groups()[:4])
        name = region((x0 + x1) / 2, (y0 + y1) / 2)
        by_region[name] += 1
        by_layer[name][found.group(5)] += 1
        total += 1
if total == 0:
    sys.exit(f"markers: no marker in {report_file}")

layers = sorted({layer for counts in by_layer.values() for layer in counts},
                key=lambda n: (int(re.sub(r"\D", "", n) or 0), n))
lines = [f"markers: {total} in {report_file}",
         f"{'region':22s} {'markers':>8s} {'share':>7s}  " + " ".join(f"{l:>6s}" for l in layers)]
for name, count in by_region.most_common():
    lines.append(f"{name:22s} {count:8d} {100.0 * count / total:6.1f}%  "
                 + " ".join(f"{by_layer[name][l]:6d}" for l in layers))
text = "\n".join(lines)
print(text)
if out_file:
    with open(out_file, "w") as handle:
        handle.write(text + "\n")
