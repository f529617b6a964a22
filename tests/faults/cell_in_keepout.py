# deliberate test bug: one standard cell moved into the thermal sensor keep-out
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/3_place.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
core = block.getCoreArea()

cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"), key=lambda inst: inst.getName())
x = core.xMin() + int(0.60 * core.dx())
y = core.yMin() + int(0.45 * core.dy())
cells[0].setLocation(x, y)
print(f"{cells[0].getName()} moved to ({x}, {y})")

odb.write_db(database, path)
