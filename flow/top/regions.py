# rec_top logic by region

import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top/views.tcl")
design.readDb(f"{build}/3_0_guided.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site_w = block.getRows()[0].getSite().getWidth() / dbu
row_h = block.getRows()[0].getSite().getHeight() / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def signal_pins(inst, output):
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.isOutputSignal() == output:
            pins.append(iterm)
    return pins


# find the lanes, the banks and the bank row
lanes = {}
banks = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "rec_lane":
        lanes[int(re.findall(r"\d+", inst.getName())[-1])] = inst
    elif master == "fakeram7_256x256":
        banks[int(re.match(r"g_pair\\?\[(\d+)", inst.getName()).group(1))].append(inst)
if sorted(lanes) != [0, 1, 2, 3] or sorted(banks) != [0, 1, 2, 3]:
    sys.exit(f"regions: expected four lanes and four bank pairs, found {sorted(lanes)} and {sorted(banks)}")
row_y0 = min(b.getBBox().yMin() for pair in banks.values() for b in pair) / dbu
row_y1 = max(b.getBBox().yMax() for pair in banks.values() for b in pair) / dbu
south_strip = (lanes[0].getBBox().yMax() / dbu, row_y0)
north_strip = (row_y1, lanes[2].getBBox().yMin() / dbu)

# free sites of each row, clear of taps, guided cells and blocks
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"x0": box.xMin() / dbu, "x1": box.xMax() / dbu, "y": box.yMin() / dbu,
                 "orient": row.getOrient(), "taken": []})
rows_at = defaultdict(list)
for row in rows:
    rows_at[round(row["y"] / row_h)].append(row)
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        for row in rows_at[round(box.yMin() / dbu / row_h)]:
            row["taken"].append((box.xMin() / dbu, box.xMax() / dbu))


def fit(row, x, width, window):
    """Site-aligned x nearest to x in the row and window where width is free, or None."""
    low = max(window[0], row["x0"])
    high = min(window[2], row["x1"])
    best = None
    start = low
    for taken0, taken1 in sorted(row["taken"]) + [(high, high)]:
        first = row["x0"] + math.ceil((start - row["x0"]) / site_w - 1e-6) * site_w
        last = row["x0"] + math.floor((min(taken0, high) - width - row["x0"]) / site_w + 1e-6) * site_w
        if last >= first - 1e-6:
            candidate = row["x0"] + round((min(max(x, first), last) - row["x0"]) / site_w) * site_w
            if best is None or abs(candidate - x) < abs(best - x):
                best = candidate
        start = max(start, taken1)
    return best


def put(inst, target, window):
    """Place a cell FIRM at the free site nearest its target inside the window, one site clear each side."""
    width = inst.getMaster().getWidth() / dbu + 2 * PAD_SITES * site_w
    tx, ty = target
    best = None
    for row in rows:
        if row["y"] < window[1] - 1e-6 or row["y"] + row_h > window[3] + 1e-6:
            continue
        distance_y = abs(row["y"] + row_h / 2 - ty)
        if best is not None and distance_y >= best[0]:
            continue
        x = fit(row, tx - width / 2, width, window)
        if x is None:
            continue
        cost = abs(x + width / 2 - tx) + distance_y
        if best is None or cost < best[0]:
            best = (cost, row, x)
    if best is None:
        return False
    _, row, x = best
    inst.setLocation(int(round((x + PAD_SITES * site_w) * dbu)), int(round(row["y"] * dbu)))
    inst.setOrient(row["orient"])
    inst.setPlacementStatus("FIRM")
    row["taken"].append((x, x + width))
    return True


def put_all(name, targets, window_of):
    placed = 0
    for inst, target in sorted(targets.items(), key=lambda item: (item[1][1], item[1][0])):
        placed += put(inst, target, window_of(inst))
    print(f"regions: {name} {placed} of {len(targets)} cells placed")
    if placed < len(targets):
        sys.exit(f"regions: {len(targets) - placed} {name} cells found no room")


# The guided cells keep a site free on each side, as the placer pads its cells, because
# packed select cells in the pin channels reached 30 pins a square micron and the first
# detailed-route pass of top run 20 ended with 84,609 violations. They stay in the band of
# the bank read pins: spread over the channel's height, their wires to those pins filled
# the channel's north-south tracks and the placement's global route overflowed there (run 21).
PAD_SITES = 1


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isSequential() and inst.getPlacementStatus() != "FIRM"


# read select of each pair in its pin channel
# A select cell goes to the mean height of the bank read pins that it reads,
# and a cell of the gather chain without such a pin to the mean of its drivers'.
# Across the channel, a bank's half select sits beside that bank's pin edge, and
# each lane's select in a column of its own between them. With every cell aimed at
# the channel's middle, the selects filled a column about 5 um wide: the pin
# channels held 91% of the third detailed-route pass's 22,353 markers, and 96% of
# pin channel 1's markers lay in the 5 um around its middle (top run 25).
HALO = 2.0
CHAIN_BITS = 4 * 128
LANE_COLUMN = {0: 0.30, 2: 0.43, 1: 0.57, 3: 0.70}


def chain_lane(inst):
    """Lane of the gather chain that the cell drives (pair_data is [pair][lane][bit]), or None."""
    for iterm in signal_pins(inst, True):
        found = re.fullmatch(r"pair_data\\?\[(\d+)\\?\]", iterm.getNet().getName())
        if found:
            return int(found.group(1)) % CHAIN_BITS // 128
    return None


for pair, pair_banks in sorted(banks.items()):
    facing = [b for b in pair_banks if b.getOrient() == "MY"][0]
    channel_x0 = facing.getBBox().xMax() / dbu
    others = [b for b in pair_banks if b is not facing]
    channel_x1 = others[0].getBBox().xMin() / dbu if others else channel_x0 + 12.0
    window = (channel_x0, row_y0, channel_x1, row_y1)
    middle_x = (channel_x0 + channel_x1) / 2
    usable = (channel_x0 + HALO, channel_x1 - HALO)
    bank_x = {facing.getName(): usable[0] + 1.0}
    for other in others:
        bank_x[other.getName()] = usable[1] - 1.0
    prefix = f"g_pair\\[{pair}\\].u_history/"
    cells = [i for i in block.getInsts() if i.getName().startswith(prefix) and is_logic(i)]
    targets = {}
    columns = {"bank": 0, "lane": 0, "middle": 0}
    for inst in cells:
        heights = []
        xs = []
        for iterm in signal_pins(inst, False):
            for other in iterm.getNet().getITerms():
                if other.getInst().getMaster().getName() == "fakeram7_256x256" and other.isOutputSignal():
                    heights.append(centre(other.getBBox())[1])
                    xs.append(bank_x[other.getInst().getName()])
        if heights:
            targets[inst] = (sum(xs) / len(xs), sum(heights) / len(heights))
            columns["bank"] += 1
    for _ in range(3):
        for inst in cells:
            if inst in targets:
                continue
            heights = [targets[d][1] for iterm in signal_pins(inst, False)
                       for d in [t.getInst() for t in iterm.getNet().getITerms() if t.isOutputSignal()]
                       if d in targets]
            if heights:
                lane = chain_lane(inst)
                if lane is None:
                    x = middle_x
                else:
                    x = usable[0] + LANE_COLUMN[lane] * (usable[1] - usable[0])
                    columns["lane"] += 1
                targets[inst] = (x, sum(heights) / len(heights))
    for inst in cells:
        targets.setdefault(inst, (middle_x, (row_y0 + row_y1) / 2))
    columns["middle"] = len(cells) - columns["bank"] - columns["lane"]
    print(f"regions: pair {pair} select columns: {columns['bank']} beside the banks, "
          f"{columns['lane']} in the lane columns, {columns['middle']} in the middle")

    put_all(f"pair {pair} read select", targets, lambda inst, window=window: window)

    # Keep the global placer's other cells out of the channel (flow/top/place.tcl takes
    # the blockage off again after global placement). In run 25 it filled the channels'
    # free rows with 2,122 ingress cells (channel 1), 1,344 CRC and 549 egress cells
    # (channel 0) and 1,385 crossbar cells (channel 2), up to 4,301 cells in a channel
    # against its own 1,313; pin channel 3, with none of them, held the fewest markers.
    blockage = odb.dbBlockage_create(block, int(round(channel_x0 * dbu)), int(round(row_y0 * dbu)),
                                     int(round(channel_x1 * dbu)), int(round(row_y1 * dbu)))
    blockage.setSoft()
    print(f"regions: pair {pair} soft placement blockage over ({channel_x0:.1f}, {row_y0:.1f}) "
          f"to ({channel_x1:.1f}, {row_y1:.1f})")



# Keep-outs at the mouths of pin channel 0
# Where pin channel 0 meets the strips, the gather chains of lanes 0 and 2 leave the channel
# and the chain wires between pairs 0 and 1 turn round the banks' corners into it. Top run
# 31's route left 72 violations at the south mouth, between those wires and the egress cells
# placed there, and the north mouth's 127 among the CRC's cells. No cell is placed in the
# strip from the channel's west edge to MOUTH_EAST um east of it: a soft blockage keeps the
# global placer out (flow/top/place.tcl takes it off again after global placement), and the
# guided egress cells below count the box as taken.
MOUTH_WEST = 1.0
MOUTH_EAST = 5.0
facing0 = [b for b in banks[0] if b.getOrient() == "MY"][0]
other0 = [b for b in banks[0] if b is not facing0][0]
mouth_x = (facing0.getBBox().xMax() / dbu - MOUTH_WEST, other0.getBBox().xMin() / dbu + MOUTH_EAST)
for strip in (south_strip, north_strip):
    blockage = odb.dbBlockage_create(block, int(round(mouth_x[0] * dbu)), int(round(strip[0] * dbu)),
                                     int(round(mouth_x[1] * dbu)), int(round(strip[1] * dbu)))
    blockage.setSoft()
    for row in rows:
        if row["y"] + row_h > strip[0] + 1e-6 and row["y"] < strip[1] - 1e-6:
            row["taken"].append(mouth_x)
    print(f"regions: keep-out at pin channel 0's mouth ({mouth_x[0]:.1f}, {strip[0]:.1f}) "
          f"to ({mouth_x[1]:.1f}, {strip[1]:.1f})")


# Keep-out at the mouth of the gap between the north lanes
# Where the gap between lanes 2 and 3 meets the north strip, the global placer gathered the
# ingress's row choice (candidate_row, start_row, free_rows_seen, head_row and their gates,
# which talk to all four lanes) at the middle of the die: 578 ingress cells and about 150 of
# the repair's long-wire buffers stood in the window x 208 to 232 um of the strip on run
# top_40's placement, and every detailed-route violation of run top_42 (60) and 33 of run
# top_40's 35 lay there, with run 40's 7 LVS shorts and 12 DRC markers. The gap spans x 202.5
# to 214.5 um and the cluster lay east of its middle, under lane 3's first pins. No cell is
# placed in the strip from GAP_MOUTH_WEST um west of the gap to GAP_MOUTH_EAST um east of it,
# in the same way as at pin channel 0's mouths: a soft blockage during global placement, and
# the box counted as taken for the guided cells below.
GAP_MOUTH_WEST = 6.0
GAP_MOUTH_EAST = 20.0
gap_x = (lanes[2].getBBox().xMax() / dbu - GAP_MOUTH_WEST, lanes[3].getBBox().xMin() / dbu + GAP_MOUTH_EAST)
blockage = odb.dbBlockage_create(block, int(round(gap_x[0] * dbu)), int(round(north_strip[0] * dbu)),
                                 int(round(gap_x[1] * dbu)), int(round(north_strip[1] * dbu)))
blockage.setSoft()
for row in rows:
    if row["y"] + row_h > north_strip[0] + 1e-6 and row["y"] < north_strip[1] - 1e-6:
        row["taken"].append(gap_x)
print(f"regions: keep-out at the north lanes' gap ({gap_x[0]:.1f}, {north_strip[0]:.1f}) "
      f"to ({gap_x[1]:.1f}, {north_strip[1]:.1f})")


# lane data pins by lane and bit
def lane_pin(lane, name):
    iterm = lanes[lane].findITerm(name)
    return centre(iterm.getBBox()) if iterm is not None else None


# egress merge in the strips: bits 0 to 127 in the south strip, the rest in the north
# The east lanes' merge sits under lane 1's pin of the bit and the final merge
# under lane 0's, so each strip carries half the beat westwards and the other
# half of each lane's beat crosses the row on M5 and M7.
def strip_window(bit):
    low, high = south_strip if bit < 128 else north_strip
    return (0.0, low, block.getDieArea().xMax() / dbu, high)


east_targets = {}
west_targets = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("u_egress/") or not is_logic(inst):
        continue
    bits = set()
    for iterm in signal_pins(inst, False):
        for other in iterm.getNet().getITerms():
            if other.getInst().getMaster().getName() == "rec_lane" and other.getMTerm().getName().startswith("out_data["):
                bits.add(bit_of(other.getMTerm().getName()))
        if not bits and iterm.getNet().getName().startswith("u_egress/east_data["):
            bits.add(bit_of(iterm.getNet().getName()))
    if len(bits) != 1:
        continue
    bit = bits.pop()
    strip = south_strip if bit < 128 else north_strip
    y = (strip[0] + strip[1]) / 2
    if name.startswith("u_egress/u_merge_east/"):
        east_targets[inst] = (lane_pin(1, f"out_data[{bit}]")[0], y)
    else:
        west_targets[inst] = (lane_pin(0, f"out_data[{bit}]")[0], y)
put_all("east lanes' merge", east_targets, lambda inst: strip_window(0 if east_targets[inst][1] < row_y0 else 255))
put_all("final merge", west_targets, lambda inst: strip_window(0 if west_targets[inst][1] < row_y0 else 255))

design.writeDb(f"{build}/3_0_regions.odb")
print(f"regions: wrote {build}/3_0_regions.odb")
