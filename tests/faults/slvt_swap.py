# deliberate test bug: 40% of the standard cells swapped to their SLVT twins
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/6_final.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")
                and any(term.getSigType() not in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())),
               key=lambda inst: inst.getName())
wanted = int(0.40 * len(cells)) + 1
swapped = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
for inst in cells:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if not name.endswith("_SL") and twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"{swapped} of {len(cells)} cells now SLVT")

odb.write_db(database, path)
