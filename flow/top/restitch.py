# rec_top scan chains reordered by clock leaf once the clock tree stands
#
# The chains were stitched by placement before the tree, so neighbouring flops in a
# chain often hang on different leaves of the tree, and every such step is a shift
# path whose hold depends on the skew between two leaves. Here each segment of a chain
# between lockup latches is reordered so that the flops of one leaf follow each other,
# leaves taken in the order in which the placement order first reaches them, and the
# flops of a leaf in nearest-neighbour order. The first
# and last flop of every segment stay where they are, so the scan ports, the lockup
# latches and the rule that no chain ends on a synchronizer's first stage are kept.

import os
import sys

from openroad import Design, Tech


def say(text):
    print(f"restitch: {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def place_of(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# read the chains as stitch.py wrote them
chains = {}
with open(os.environ["IN_CHAINS"]) as handle:
    for line in handle:
        if line.startswith("#"):
            continue
        scan_in, scan_out, position, instance, pin = line.rstrip("\n").split("\t")
        chains.setdefault(scan_in, []).append((int(position), instance, pin))
records = []
total_before = total_after = 0.0
leaf_steps_before = leaf_steps_after = 0
for scan_in in chains:
    elements = [(instance, pin) for _, instance, pin in sorted(chains[scan_in])]
    scan_out = scan_in.replace("scan_in", "scan_out")
    if len(elements) == 1:
        records.extend((scan_in, scan_out, instance, pin) for instance, pin in elements)
        continue

    # split the chain into segments of flops between lockup latches
    segments = [[]]
    for instance, pin in elements:
        if pin == "QN":
            inst = block.findInst(instance)
            if inst is None:
                sys.exit(f"restitch: {instance} of {scan_in} is not in the database")
            segments[-1].append(inst)
        else:
            segments.append(("latch", instance, pin))
            segments.append([])

    for segment in segments:
        if isinstance(segment, tuple) or len(segment) < 4:
            continue
        # the chain must be as stitched: each flop shifts from its predecessor's QN net
        for previous, flop in zip(segment, segment[1:]):
            if flop.findITerm("SI").getNet().getName() != previous.findITerm("QN").getNet().getName():
                sys.exit(f"restitch: {flop.getName()} does not shift from {previous.getName()}")

        def leaf(inst):
            net = inst.findITerm("CLK").getNet()
            return net.getName() if net is not None else ""

        for previous, flop in zip(segment, segment[1:]):
            (x1, y1), (x2, y2) = place_of(previous), place_of(flop)
            total_before += abs(x1 - x2) + abs(y1 - y2)
            leaf_steps_before += leaf(previous) != leaf(flop)

        # keep the ends, group the middle by leaf in order of first appearance
        middle = segment[1:-1]
        first_seen = {}
        for index, inst in enumerate(middle):
            first_seen.setdefault(leaf(inst), index)
        groups = {}
        for inst in middle:
            groups.setdefault(leaf(inst), []).append(inst)
        new_segment = [segment[0]]
        for name in sorted(groups, key=lambda name: first_seen[name]):
            # within a leaf, go each time to the nearest flop not yet taken
            left = list(groups[name])
            while left:
                x0, y0 = place_of(new_segment[-1])
                nearest = min(range(len(left)),
                              key=lambda index: abs(place_of(left[index])[0] - x0) + abs(place_of(left[index])[1] - y0))
                new_segment.append(left.pop(nearest))
        new_segment.append(segment[-1])

        # rewire the shift inputs of the reordered flops
        for previous, flop in zip(new_segment, new_segment[1:]):
            launch = previous.findITerm("QN").getNet()
            term = flop.findITerm("SI")
            if term.getNet().getName() != launch.getName():
                term.disconnect()
                term.connect(launch)
            (x1, y1), (x2, y2) = place_of(previous), place_of(flop)
            total_after += abs(x1 - x2) + abs(y1 - y2)
            leaf_steps_after += leaf(previous) != leaf(flop)
        segment[:] = new_segment

    for segment in segments:
        if isinstance(segment, tuple):
            records.append((scan_in, scan_out, segment[1], segment[2]))
        else:
            records.extend((scan_in, scan_out, inst.getName(), "QN") for inst in segment)

# check that no flop shifts from itself and each QN feeds at most one shift input
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
for flop in flops:
    net = flop.findITerm("QN").getNet()
    if flop.findITerm("SI").getNet().getName() == net.getName():
        sys.exit(f"restitch: {flop.getName()} shifts from its own output")
    shift_loads = [term for term in net.getITerms() if term.getMTerm().getName() == "SI"]
    if len(shift_loads) > 1:
        sys.exit(f"restitch: {flop.getName()} feeds {len(shift_loads)} shift inputs")

say(f"steps between clock leaves {leaf_steps_before} before, {leaf_steps_after} after")
say(f"wire span between flops {total_before / dbu:.0f} um before, {total_after / dbu:.0f} um after")

with open(os.environ["OUT_CHAINS"], "w") as handle:
    handle.write("# Scan chains of rec_top after the clock tree, written by flow/top/restitch.py\n")
    handle.write("# scan input, scan output, position from the scan input, instance, output pin\n")
    positions = {}
    for scan_in, scan_out, instance, pin in records:
        position = positions.get(scan_in, 0)
        positions[scan_in] = position + 1
        handle.write(f"{scan_in}\t{scan_out}\t{position}\t{instance}\t{pin}\n")
say(f"wrote {os.environ['OUT_CHAINS']}")
design.writeDb(os.environ["OUT_ODB"])
say(f"wrote {os.environ['OUT_ODB']}")
