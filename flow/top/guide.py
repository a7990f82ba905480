# rec_top port register guides

import os
import re

from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top/views.tcl")
design.readDb(f"{build}/2_pdn.odb")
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
            x = free_x(row, tx - width / 2, width, x0, x1)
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
        for inst in loads_and_drivers(iterm.getNet()):
            if is_register(inst):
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

# stream port registers sit in the west column beside their pins
stream = {}
for term in block.getBTerms():
    if re.match(r"[sm]_axis_", term.getName()):
        for inst in loads_and_drivers(term.getNet()):
            if is_register(inst):
                stream[inst] = term
guide("stream ports", stream, (0, 0, 12.0, die_h),
      lambda inst: (0.0, centre(stream[inst].getBPins()[0].getBBox())[1]))

# AXI4-Lite port registers sit in the channel between the south lanes, beside their pins
lite = {}
for term in block.getBTerms():
    if term.getName().startswith("s_axil_"):
        for inst in loads_and_drivers(term.getNet()):
            if is_register(inst):
                lite[inst] = term
channel = (lanes[0].getBBox().xMax() / dbu, 0, lanes[1].getBBox().xMin() / dbu, row_y0)
guide("AXI4-Lite ports", lite, channel,
      lambda inst: (centre(lite[inst].getBPins()[0].getBBox())[0], 0.0))

# lane clock gates and their enable flops sit at the north end of the east column
gates = set()
for lane in lanes:
    gates |= {i for i in loads_and_drivers(lane.findITerm("clk").getNet())
              if i.getMaster().getName().startswith("ICG")}
enables = set()
for gate in gates:
    enables |= {i for i in loads_and_drivers(gate.findITerm("ENA").getNet()) if is_register(i)}
root = (die_w - 12.0, row_y1, die_w, die_h)
guide("clock root", gates | enables, root, lambda inst: (die_w - 6.0, die_h))

design.writeDb(f"{build}/3_0_guided.odb")
print(f"guide: wrote {build}/3_0_guided.odb")
