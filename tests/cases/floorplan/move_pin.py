import sys

import odb

source, copy = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
die = block.getDieArea()

# operand_data[0] belongs on the east edge; put it on the west edge instead
term = block.findBTerm("operand_data[0]")
pin = term.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
length = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(term)
middle = die.yMin() + (die.yMax() - die.yMin()) // 2
odb.dbBox.create(pin, layer, die.xMin(), middle, die.xMin() + length, middle + height)
pin.setPlacementStatus("FIRM")
odb.write_db(db, copy)
