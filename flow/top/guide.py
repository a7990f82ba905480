# rec_top port register guides

import os
import re
import sys

from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top/views.tcl")
design.readDb(f"{build}/2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_w = die.xMax() / dbu
die_h = die.yMax() / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.getName().startswith("ICG")


def loads_and_drivers(net):
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        return []
    return [iterm.getInst() for iterm in net.getITerms()]


def registers_on(net, depth=2):
    """Registers on a net by a data pin, seen through inverters and buffers."""
    found = []
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if is_register(inst):
            # the scan enable and scan input reach every flop, so they make no owner
            if iterm.getMTerm().getName() not in ("SE", "SI", "CLK"):
                found.append(inst)
        elif depth > 0 and inst.getMaster().getName().startswith(("INV", "BUF")):
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet() != net:
                    found += registers_on(iterm.getNet(), depth - 1)
    return found


# find the lanes and the bank row
lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "rec_lane"),
               key=lambda i: int(re.findall(r"\d+", i.getName())[-1]))
banks = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x256"]
row_y0 = min(b.getBBox().yMin() for b in banks) / dbu
row_y1 = max(b.getBBox().yMax() for b in banks) / dbu

# collect the rows' free spans, clear of taps, endcaps and blocks
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"x0": box.xMin() / dbu, "x1": box.xMax() / dbu, "y": box.yMin() / dbu,
                 "orient": row.getOrient(), "taken": []})
site_w = block.getRows()[0].getSite().getWidth() / dbu
row_h = block.getRows()[0].getSite().getHeight() / dbu
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        for row in rows:
            if abs(row["y"] - box.yMin() / dbu) < 1e-3:
                row["taken"].append((box.xMin() / dbu, box.xMax() / dbu))


def free_x(row, x, width, limit0, limit1):
    """First site-aligned x at or after x where width fits in the row and the window."""
    x = max(x, limit0, row["x0"])
    x = row["x0"] + round((x - row["x0"]) / site_w + 0.4999) * site_w
    moved = True
    while moved:
        moved = False
        for start, end in row["taken"]:
            if x < end - 1e-6 and x + width > start + 1e-6:
                x = row["x0"] + round((end - row["x0"]) / site_w + 0.4999) * site_w
                moved = True
    return x if x + width <= min(limit1, row["x1"]) + 1e-6 else None


def guide(name, insts, window, target_of):
    """Place each register at the free site nearest its target inside window."""
    x0, y0, x1, y1 = window
    band = [r for r in rows if r["y"] >= y0 - 1e-6 and r["y"] + row_h <= y1 + 1e-6]
    placed = 0
    for inst in sorted(insts, key=lambda i: target_of(i)):
        tx, ty = target_of(inst)
        width = inst.getMaster().getWidth() / dbu
        best = None
        for row in band:
            if abs(row["y"] - ty) > (best[0] if best else 1e9):
                continue
            # look right of the target, then back towards the window's start
            found = [free_x(row, tx - width / 2, width, x0, x1)]
            start = tx - width / 2 - 1.0
            while start + width > x0 and (found[0] is None or found[0] > tx + width):
                x = free_x(row, start, width, x0, x1)
                if x is not None and x < tx:
                    found.append(x)
                    break
                start -= 1.0
            for x in found:
                if x is None:
                    continue
                cost = abs(x + width / 2 - tx) + abs(row["y"] - ty)
                if best is None or cost < best[0]:
                    best = (cost, row, x)
        if best is None:
            continue
        _, row, x = best
        inst.setLocation(int(round(x * dbu)), int(round(row["y"] * dbu)))
        inst.setOrient(row["orient"])
        inst.setPlacementStatus("FIRM")
        row["taken"].append((x, x + width))
        placed += 1
    print(f"guide: {name} {placed} of {len(insts)} registers in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})")


# The first 2 um beside a macro has no rows (the tap halo), so the guides
# start 8 rows out and cover 8 rows.
depth = 16 * row_h

# registers on exactly one lane's pins sit along that lane's port edge, under their pins
owner = {}
for lane in lanes:
    for iterm in lane.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        for inst in registers_on(iterm.getNet()):
            owner.setdefault(inst, {})[lane.getName()] = iterm
for lane in lanes:
    box = lane.getBBox()
    south = box.yMax() / dbu < row_y0
    edge_y = box.yMax() / dbu if south else box.yMin() / dbu
    window = (box.xMin() / dbu, edge_y, box.xMax() / dbu, edge_y + depth) if south else \
             (box.xMin() / dbu, edge_y - depth, box.xMax() / dbu, edge_y)
    mine = {i: pins[lane.getName()] for i, pins in owner.items() if list(pins) == [lane.getName()]}
    guide(f"{lane.getName()} ports", mine, window,
          lambda inst, mine=mine, y=edge_y: (centre(mine[inst].getBBox())[0], y))

# bank pin registers and read selects sit in the pin channel beside their bank
# Each register array of a history instance holds the same number of bits for each bank,
# in bank order, and the synthesized names keep the flat bit index. A bank's
# pins face its pair's channel: east for MY, west for R0.
arrays = {}
for inst in block.getInsts():
    found = re.match(r"(.*u_history)/(bank_\w+)\\?\[(\d+)\\?\]", inst.getName())
    if found and is_register(inst):
        arrays.setdefault(found.group(1, 2), []).append((int(found.group(3)), inst))
for bank in banks:
    owner_name, number = re.match(r"(.*u_history)/g_bank\\?\[(\d)\\?\]", bank.getName()).groups()
    share = sum(1 for other in banks if other.getName().startswith(owner_name + "/"))
    box = bank.getBBox()
    faces_east = bank.getOrient() == "MY"
    edge_x = (box.xMax() if faces_east else box.xMin()) / dbu
    # the window is the whole pin channel, up to the facing bank of the pair
    partner = [b for b in banks if b is not bank and b.getName().startswith(owner_name + "/")][0].getBBox()
    channel_w = (partner.xMin() - box.xMax()) / dbu if faces_east else (box.xMin() - partner.xMax()) / dbu
    window = (edge_x, row_y0, edge_x + channel_w, row_y1) if faces_east else (edge_x - channel_w, row_y0, edge_x, row_y1)
    mine = []
    for (array_owner, _), bits in arrays.items():
        width = len(bits) // share
        if array_owner == owner_name:
            mine += [inst for index, inst in bits if index // width == int(number)]
    gates = {i for inst in mine for i in loads_and_drivers(inst.findITerm("CLK").getNet())
             if i.getMaster().getName().startswith("ICG") and i.findITerm("GCLK").getNet() == inst.findITerm("CLK").getNet()}
    gates |= {i for i in block.getInsts()
              if i.getName().startswith(f"{owner_name}/g_bank\\[{number}\\].u_bank/") and i.getMaster().getName().startswith("ICG")}
    pins = {}
    for inst in mine + sorted(gates, key=lambda i: i.getName()):
        pins[inst] = centre(box)[1]
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                for load in [iterm.getNet()] + [t.getNet() for i in loads_and_drivers(iterm.getNet())
                                                 if i.getMaster().getName().startswith(("INV", "BUF"))
                                                 for t in i.getITerms() if t.isOutputSignal()]:
                    for pin in (load.getITerms() if load else []):
                        if pin.getInst() == bank:
                            pins[inst] = centre(pin.getBBox())[1]
    guide(f"{bank.getName()} pins", pins, window, lambda inst, pins=pins, x=edge_x: (x, pins[inst]))

# stream port registers sit in the west column beside their pins
stream = {}
for term in block.getBTerms():
    if re.match(r"[sm]_axis_", term.getName()):
        for inst in registers_on(term.getNet()):
            stream[inst] = term
guide("stream ports", stream, (0, 0, 12.0, die_h),
      lambda inst: (0.0, centre(stream[inst].getBPins()[0].getBBox())[1]))

# AXI4-Lite port registers sit in the channel between the south lanes, beside their pins
lite = {}
for term in block.getBTerms():
    if term.getName().startswith("s_axil_"):
        for inst in registers_on(term.getNet()):
            lite[inst] = term
channel = (lanes[0].getBBox().xMax() / dbu, 0, lanes[1].getBBox().xMin() / dbu, row_y0)
guide("AXI4-Lite ports", lite, channel,
      lambda inst: (centre(lite[inst].getBPins()[0].getBBox())[0], 0.0))

# Each lane's clock gate sits in the strip beside the lane's clk pin, where the trunk's tap
# for the lane ends, and the flop that drives its enable sits beside the gate. They are
# guided after the lane's port registers, so they take the free sites nearest the pin.
for lane in lanes:
    pin_x, _ = centre(lane.findITerm("clk").getBBox())
    box = lane.getBBox()
    south = box.yMax() / dbu < row_y0
    edge_y = box.yMax() / dbu if south else box.yMin() / dbu
    window = (pin_x - 8.0, edge_y, pin_x + 8.0, edge_y + 2 * depth) if south else \
             (pin_x - 8.0, edge_y - 2 * depth, pin_x + 8.0, edge_y)
    gates = [i for i in loads_and_drivers(lane.findITerm("clk").getNet())
             if i.getMaster().getName().startswith("ICG")]
    enables = [e for gate in gates for e in registers_on(gate.findITerm("ENA").getNet())]
    if len(gates) != 1 or len(enables) != 1:
        sys.exit(f"guide: {lane.getName()} has {len(gates)} clock gates and {len(enables)} enable flops, expected one each")
    targets = {gates[0]: (pin_x - 1.0, edge_y), enables[0]: (pin_x + 1.0, edge_y)}
    guide(f"{lane.getName()} clock gate", targets, window, lambda inst, targets=targets: targets[inst])

design.writeDb(f"{build}/3_0_guided.odb")
print(f"guide: wrote {build}/3_0_guided.odb")
