"""Lane scan stitching"""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan  # noqa: E402


def say(text):
    print(f"stitch: {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
chain_count = int(os.environ.get("SCAN_CHAINS", "4"))
clock_port = "clk"
scan_in = "scan_in"
scan_out = "scan_out"
band_height = float(os.environ.get("SCAN_BAND", "2.16")) * dbu


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# find the clock edge that reaches each flop: buffers and gates keep it, inverters flip it
def clock_edge(flop):
    net = flop.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        if any(term.getName() == clock_port for term in net.getBTerms()):
            return "fall" if inverted else "rise"
        term = driver_of(net)
        if term is None:
            return None
        cell = term.getInst().getMaster().getName()
        if cell.startswith("ICG"):
            net = term.getInst().findITerm("CLK").getNet()
        elif cell.startswith(("BUF", "HB")):
            net = term.getInst().findITerm("A").getNet()
        elif cell.startswith("INV"):
            net = term.getInst().findITerm("A").getNet()
            inverted = not inverted
        else:
            return None
    return None


# collect the scan flops and check their clocks
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if plain:
    sys.exit(f"stitch: {len(plain)} flops are not scan flops, first {plain[:5]}")
edges = {}
for flop in flops:
    edge = clock_edge(flop)
    if edge is None:
        sys.exit(f"stitch: {flop.getName()} is not clocked from {clock_port} through buffers and gates")
    edges.setdefault(edge, []).append(flop)
say(f"{len(flops)} scan flops, clock edges: " + ", ".join(f"{edge} {len(group)}" for edge, group in edges.items()))

# check every clock gate's test enable
open_gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]


# follow a net back through buffers to the port that feeds it
def port_behind(net):
    for _ in range(64):
        if net is None:
            return None
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName()
        term = driver_of(net)
        if term is None or not term.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return None
        net = term.getInst().findITerm("A").getNet()
    return None


loose = [gate.getName() for gate in open_gates if port_behind(gate.findITerm("SE").getNet()) != plan.TEST_MODE]
if loose:
    sys.exit(f"stitch: {len(loose)} clock gates are not opened by {plan.TEST_MODE}, first {loose[:5]}")
say(f"{len(open_gates)} clock gates have SE on {plan.TEST_MODE}")

# find synchronizer first stages: a flop whose output feeds only the data pin of one other flop,
# with its own data straight from an input port
first_stages = set()
for flop in flops:
    data = flop.findITerm("D").getNet()
    if data is None or not list(data.getBTerms()):
        continue
    loads = [term for term in flop.findITerm("QN").getNet().getITerms() if term.isInputSignal()]
    functional = [term for term in loads if term.getMTerm().getName() != "SI"]
    if len(functional) == 1 and functional[0].getMTerm().getName() == "D":
        first_stages.add(flop.getName())
say(f"{len(first_stages)} synchronizer first stages")


# order the flops along horizontal bands, alternating direction, so each hop is short
def place_of(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


order = []
for edge in sorted(edges):
    bands = {}
    for flop in edges[edge]:
        x, y = place_of(flop)
        bands.setdefault(int(y // band_height), []).append((x, flop.getName(), flop))
    for index, band in enumerate(sorted(bands)):
        row = sorted(bands[band], reverse=bool(index % 2))
        order.extend(flop for _, _, flop in row)

# cut the order into balanced chains, each on one clock edge
base, extra = divmod(len(order), chain_count)
chains = []
start = 0
for index in range(chain_count):
    size = base + (1 if index < extra else 0)
    chains.append(order[start:start + size])
    start += size
for index, chain in enumerate(chains):
    if len({clock_edge(flop) for flop in chain}) > 1:
        sys.exit(f"stitch: chain {index} changes clock edge; it needs a lockup latch")

    # keep a synchronizer first stage off the end of a chain
    if chain[-1].getName() in first_stages:
        spot = next(position for position in range(len(chain) - 2, -1, -1)
                    if chain[position].getName() not in first_stages)
        chain[spot], chain[-1] = chain[-1], chain[spot]
say("chain lengths " + " ".join(str(len(chain)) for chain in chains))


# connect one flop's scan input to a net
def feed(flop, net):
    term = flop.findITerm("SI")
    term.disconnect()
    term.connect(net)


# buffer each scan input at its port
buffer_master = masters[os.environ.get("SCAN_BUFFER", "BUFx2_ASAP7_75t_L")]
core = block.getCoreArea()
for index, chain in enumerate(chains):
    port = block.findBTerm(f"{scan_in}[{index}]")
    port_net = port.getNet()
    if [term for term in port_net.getITerms()]:
        sys.exit(f"stitch: {port.getName()} already has loads")
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(port_net)
    buffered = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    buffer.findITerm("Y").connect(buffered)
    pin = port.getBBox()
    buffer.setLocation(max(pin.xMin(), core.xMin()), core.yMin())
    buffer.setPlacementStatus("PLACED")
    feed(chain[0], buffered)

    # chain the flops, each scan input from the previous flop's output
    for previous, flop in zip(chain, chain[1:]):
        feed(flop, previous.findITerm("QN").getNet())

    # drive the scan output's port buffer from the last flop, dropping the tie cell that held it low
    out_port = block.findBTerm(f"{scan_out}[{index}]")
    port_buffer = driver_of(out_port.getNet())
    if port_buffer is None or not port_buffer.getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"stitch: {out_port.getName()} has no port buffer")
    buffer_input = port_buffer.getInst().findITerm("A")
    old_net = buffer_input.getNet()
    buffer_input.disconnect()
    buffer_input.connect(chain[-1].findITerm("QN").getNet())
    if old_net is not None and not [term for term in old_net.getITerms() if term.isInputSignal()]:
        tie = driver_of(old_net)
        if tie is not None and tie.getInst().getMaster().getName().startswith(("TIELO", "TIEHI")):
            odb.dbInst_destroy(tie.getInst())
        if not list(old_net.getBTerms()):
            odb.dbNet_destroy(old_net)

# check that no flop still shifts from itself
loops = [flop.getName() for flop in flops
         if flop.findITerm("SI").getNet().getName() == flop.findITerm("QN").getNet().getName()]
if loops:
    sys.exit(f"stitch: {len(loops)} flops still shift from their own output, first {loops[:5]}")

# measure the chains' wire span
for index, chain in enumerate(chains):
    span = 0.0
    for previous, flop in zip(chain, chain[1:]):
        (x1, y1), (x2, y2) = place_of(previous), place_of(flop)
        span += abs(x1 - x2) + abs(y1 - y2)
    say(f"chain {index}: {len(chain)} flops, {span / dbu:.0f} um between flops, "
        f"{chain[0].getName()} to {chain[-1].getName()}")

# write the shift order; each SDFHx1 stage inverts, since the chain runs from QN to SI
with open(os.environ["OUT_CHAINS"], "w") as handle:
    handle.write("# Scan chains of rec_lane, written by flow/lane/stitch.py\n")
    handle.write("# chain, position from the scan input, flop instance, output pin\n")
    for index, chain in enumerate(chains):
        handle.write(f"# chain {index}: {scan_in}[{index}] to {scan_out}[{index}], {len(chain)} flops\n")
        for position, flop in enumerate(chain):
            handle.write(f"{index}\t{position}\t{flop.getName()}\tQN\n")
say(f"wrote {os.environ['OUT_CHAINS']}")

design.evalTclString("global_connect")
design.writeDb(os.environ["OUT_ODB"])
say(f"wrote {os.environ['OUT_ODB']}")
