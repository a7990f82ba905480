"""Lane scan flop swap"""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan  # noqa: E402


def say(text):
    print(f"scan: {text}", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_ODB"])
block = design.getBlock()
db = tech.getDB()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

scan_enable = block.findBTerm(plan.SCAN_ENABLE).getNet()
test_mode = block.findBTerm(plan.TEST_MODE).getNet()
if scan_enable is None or test_mode is None:
    sys.exit("scan: scan_en or test_mode has no net")

# swap each flop for its scan twin; the scan input loops back to the flop's own output until chains are stitched
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)$", name)
    if not match:
        continue
    twin = masters.get(plan.SCAN_TWIN.get(match.group(1), "") + match.group(2))
    if twin is None:
        sys.exit(f"scan: {inst.getName()} ({name}) has no scan twin")

    # rebuild the flop under its own name, since the twin has more pins than swapMaster allows
    instance = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, twin, instance)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    output = flop.findITerm("QN")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, f"{instance}_scan_loop"))
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(output.getNet())
    swapped += 1
say(f"{swapped} flops swapped to scan twins")

# open every clock gate in test mode
joined = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_enable = inst.findITerm("SE")
    if test_enable.getNet() is not None and test_enable.getNet().getName() == test_mode.getName():
        continue
    test_enable.disconnect()
    test_enable.connect(test_mode)
    joined += 1
say(f"{joined} clock gates joined to {plan.TEST_MODE}")

# drop tie cells left without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith(("TIEHI", "TIELO")):
        continue
    net = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
    if net is None or len(list(net.getITerms())) + len(list(net.getBTerms())) <= 1:
        say(f"removed idle tie cell {inst.getName()}")
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)

# report flops left without a scan twin
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("DFF")]
if plain:
    sys.exit(f"scan: {len(plain)} flops have no scan twin, first {plain[:5]}")

design.evalTclString("global_connect")
design.writeDb(os.environ["OUT_ODB"])
say(f"wrote {os.environ['OUT_ODB']}")
