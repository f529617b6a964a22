# deliberate test bug: the spare group in the densest place removed, its flops taken out of their chain
import re
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/6_final.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
reach = 3 * block.getDbUnitsPerMicron()

groups = {}
for inst in block.getInsts():
    match = re.match(r"spare_\d+_\d+", inst.getName())
    if match:
        groups.setdefault(match.group(0), []).append(inst)
places = [inst.getLocation() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]


def crowd(insts):
    x, y = insts[0].getLocation()
    return sum(abs(px - x) <= reach and abs(py - y) <= reach for px, py in places)


name = max(sorted(groups), key=lambda group: crowd(groups[group]))
for net in block.getNets():
    if net.getName().startswith(name + "_"):
        net.setDoNotTouch(False)
for inst in groups[name]:
    inst.setDoNotTouch(False)
    scan_input = inst.findITerm("SI")
    if scan_input is not None:
        previous = scan_input.getNet()
        following = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
        for iterm in list(following.getITerms()):
            if iterm.getInst().getId() != inst.getId():
                iterm.disconnect()
                iterm.connect(previous)
        for bterm in list(following.getBTerms()):
            bterm.disconnect()
            bterm.connect(previous)
    odb.dbInst.destroy(inst)
for net in list(block.getNets()):
    if net.getName().startswith(name + "_") and not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet.destroy(net)
print(f"{name} removed")

odb.write_db(database, path)
