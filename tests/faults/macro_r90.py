# deliberate test bug: one macro turned to R90
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/3_place.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
status = macros[0].getPlacementStatus()
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient("R90")
macros[0].setPlacementStatus(status)
print(f"{macros[0].getName()} turned to R90")

odb.write_db(database, path)
