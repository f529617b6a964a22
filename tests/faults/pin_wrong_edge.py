# deliberate test bug: res_tvalid moved from the east edge to the west edge
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/3_place.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
die = block.getDieArea()

port = block.findBTerm("res_tvalid")
old = port.getBPins()[0]
box = old.getBoxes()[0]
layer, width, height, y = box.getTechLayer(), box.getDX(), box.getDY(), box.yMin()
odb.dbBPin.destroy(old)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, die.xMin(), y, die.xMin() + width, y + height)
pin.setPlacementStatus("PLACED")
print(f"res_tvalid moved to x {die.xMin()}, y {y}")

odb.write_db(database, path)
